# ECO revision 1: the dynamic-range stop
# The frozen design's sources stay as released. The patches in eco/ and the
# wake's patches are applied to a copy, from which the revision is
# synthesized and simulated.
ECO := $(BUILD)/eco1
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) eco/wake/rtl.patch eco/wake/tb.patch
ECO_COPIED := rtl model tb

$(ECO)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

# Apply every patch to a fresh copy and put it in place at once, since
# sign-off runs may read the old one
$(ECO_SOURCE)/applied: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(ECO_COPIED) $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || exit 1; done
	touch $(ECO_SOURCE).new/applied
	rm -rf $(ECO_SOURCE).old
	if [ -d $(ECO_SOURCE) ]; then mv $(ECO_SOURCE) $(ECO_SOURCE).old; fi
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	rm -rf $(ECO_SOURCE).old

eco-source: $(ECO_SOURCE)/applied

.PHONY: eco-source

# Synthesize the patched RTL
# Each netlist is the reference for equivalence and the source of the new
# logic that the ECO copies into the routed databases.
ECO_SYNTH := $(ECO)/synth

$(ECO_SYNTH)/engine.stamp: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(addprefix $(ECO_SOURCE)/,$(ENGINE_RTL)) tools/synth.tcl constraints/doa_engine.*.sdc)

$(ECO_SYNTH)/top.stamp: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(addprefix $(ECO_SOURCE)/,$(TOP_RTL)) tools/synth.tcl constraints/doa_top.*.sdc)

$(ECO_SYNTH)/engine/doa_engine.v: $(ECO_SYNTH)/engine.stamp
	@mkdir -p $(@D)
	@printf '$(ECO_SOURCE)/%s\n' $(ENGINE_RTL) > $(@D)/files.txt
	$(SYNTHESIZE) engine $(@D) $(THREADS) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@sed -n 2,5p $(@D)/results.rpt

$(ECO_SYNTH)/top/doa_top.v: $(ECO_SYNTH)/top.stamp
	@mkdir -p $(@D)
	@printf '$(ECO_SOURCE)/%s\n' $(TOP_RTL) > $(@D)/files.txt
	$(SYNTHESIZE) top $(@D) $(THREADS) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@sed -n 2,5p $(@D)/results.rpt

eco-synth: $(ECO_SYNTH)/engine/doa_engine.v $(ECO_SYNTH)/top/doa_top.v

.PHONY: eco-synth

# Plan the patch of each level
# The plan reads the frozen level's routed netlist and DEF and the patched
# netlist, and writes the cells, connections and removals as a Tcl patch.
ECO_ENGINE := $(ECO)/engine_be
ECO_TOP := $(ECO)/top
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
ENGINE_MACRO_LIBERTY := $(foreach macro,fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64,$(KIT_LIBERTY)/$(macro).lib)
PLAN_SCRIPTS := flow/eco/plan.py flow/eco/netlist.py

$(ECO_ENGINE)/patch.stamp: FORCE $(ENGINE_BE)/final.odb $(ECO_SYNTH)/engine/doa_engine.v
	$(call stamp,$(ENGINE_BE)/final.v $(ENGINE_BE)/final.def $(ECO_SYNTH)/engine/doa_engine.v $(PLAN_SCRIPTS))

$(ECO_ENGINE)/patch.tcl: $(ECO_ENGINE)/patch.stamp
	$(PYTHON) flow/eco/plan.py --frozen $(ENGINE_BE)/final.v --def $(ENGINE_BE)/final.def --patched $(ECO_SYNTH)/engine/doa_engine.v \
	  --liberty $(PLAN_LIBERTY) $(ENGINE_MACRO_LIBERTY) --cache $(ECO)/engine_liberty.json \
	  --out $@ --report $(ECO_ENGINE)/patch.json > $(ECO_ENGINE)/patch.log 2>&1 || { tail -5 $(ECO_ENGINE)/patch.log; exit 1; }
	tail -2 $(ECO_ENGINE)/patch.log

# Apply the engine's patch to its routed database
ECO_ENGINE_ENV = OUT=$(ECO_ENGINE) FROZEN=$(ENGINE_BE) THREADS=$(THREADS)

$(ECO_ENGINE)/eco.stamp: FORCE $(ECO_ENGINE)/patch.tcl
	$(call stamp,$(ECO_ENGINE)/patch.tcl $(ENGINE_BE)/final.odb $(ENGINE_BE)/final.spef flow/eco/engine.tcl flow/eco/apply.tcl \
	  flow/eco/repair.tcl flow/engine/corners.tcl tools/hooks/route_repair.tcl)

$(ECO_ENGINE)/eco.odb: $(ECO_ENGINE)/eco.stamp
	$(ECO_ENGINE_ENV) PATCH=$(ECO_ENGINE)/patch.tcl $(LAYOUT) -log $(ECO_ENGINE)/eco.log flow/eco/engine.tcl

# Fill, extract, stream and write the views as for the frozen engine
$(ECO_ENGINE)/final.stamp: FORCE $(ECO_ENGINE)/eco.odb
	$(call stamp,$(ECO_ENGINE)/eco.odb flow/engine/corners.tcl flow/engine/finish.tcl tools/hooks/extract.tcl constraints/doa_engine.shift.sdc)

$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/final.stamp
	$(ECO_ENGINE_ENV) $(LAYOUT) -log $(ECO_ENGINE)/final.log flow/engine/finish.tcl

$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/final.odb flow/engine/gds.py
	klayout -zz -r flow/engine/gds.py -rd def_file=$(ECO_ENGINE)/final.def -rd gds_file=$@ > $(ECO_ENGINE)/gds.log

$(ECO_ENGINE)/doa_engine_%.lib: $(ECO_ENGINE)/final.odb flow/engine/views.tcl
	$(ECO_ENGINE_ENV) CORNER=$(shell echo $* | tr a-z A-Z) $(LAYOUT) -log $(ECO_ENGINE)/views_$*.log flow/engine/views.tcl

$(ECO_ENGINE)/doa_engine.lef: $(ECO_ENGINE)/doa_engine_tt.lib

eco-engine: $(ECO_ENGINE)/final.gds $(addprefix $(ECO_ENGINE)/doa_engine,.lef _ss.lib _tt.lib _ff.lib)

# Plan and apply the top's patch on the ECO engine's views
ECO_TOP_ENV = TOP_OUT=$(ECO_TOP) FROZEN=$(TOP) THREADS=$(THREADS) ENGINE_LEF=$(ECO_ENGINE)/doa_engine.lef \
              ENGINE_VIEWS=$(ECO_ENGINE)/doa_engine

$(ECO_TOP)/patch.stamp: FORCE $(TOP)/final.odb $(ECO_SYNTH)/top/doa_top.v $(ECO_ENGINE)/doa_engine_ss.lib
	$(call stamp,$(TOP)/final.v $(TOP)/final.def $(ECO_SYNTH)/top/doa_top.v $(ECO_ENGINE)/doa_engine_ss.lib $(PLAN_SCRIPTS))

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.stamp
	$(PYTHON) flow/eco/plan.py --frozen $(TOP)/final.v --def $(TOP)/final.def --patched $(ECO_SYNTH)/top/doa_top.v \
	  --liberty $(PLAN_LIBERTY) $(ECO_ENGINE)/doa_engine_ss.lib --cache $(ECO)/top_liberty.json \
	  --out $@ --report $(ECO_TOP)/patch.json > $(ECO_TOP)/patch.log 2>&1 || { tail -5 $(ECO_TOP)/patch.log; exit 1; }
	tail -2 $(ECO_TOP)/patch.log

$(ECO_TOP)/eco.stamp: FORCE $(ECO_TOP)/patch.tcl $(ECO_ENGINE)/doa_engine.lef
	$(call stamp,$(ECO_TOP)/patch.tcl $(TOP)/final.odb $(TOP)/final.spef $(ECO_ENGINE)/doa_engine.lef $(ECO_ENGINE)/doa_engine_ss.lib \
	  $(ECO_ENGINE)/doa_engine_ff.lib flow/eco/top.tcl flow/eco/apply.tcl flow/eco/repair.tcl $(TOP_COMMON) tools/hooks/route_repair.tcl)

$(ECO_TOP)/route.odb: $(ECO_TOP)/eco.stamp
	$(ECO_TOP_ENV) PATCH=$(ECO_TOP)/patch.tcl $(LAYOUT) -log $(ECO_TOP)/eco.log flow/eco/top.tcl

$(ECO_TOP)/final.stamp: FORCE $(ECO_TOP)/route.odb
	$(call stamp,$(ECO_TOP)/route.odb $(TOP_COMMON) flow/top/finish.tcl)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.stamp
	$(ECO_TOP_ENV) $(LAYOUT) -log $(ECO_TOP)/finish.log flow/top/finish.tcl
	$(PYTHON) flow/top/keepout.py --def $(ECO_TOP)/final.def --lef $(ECO_ENGINE)/doa_engine.lef | tee $(ECO_TOP)/keepout.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_ENGINE)/final.gds flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd def_file=$(ECO_TOP)/final.def -rd engine_lef=$(ECO_ENGINE)/doa_engine.lef \
	  -rd engine_gds=$(ECO_ENGINE)/final.gds -rd gds_file=$@ > $(ECO_TOP)/gds.log 2>&1 || { tail -5 $(ECO_TOP)/gds.log; exit 1; }

eco-top: $(ECO_TOP)/final.gds

# Write the sign-off's lists of removed start cells again, and check them
eco-except: $(ECO_ENGINE)/patch.tcl $(ECO_TOP)/patch.tcl
	$(PYTHON) flow/eco/frozen_except.py $(ECO_ENGINE)/patch.json --level engine --out signoff/doa_engine-eco1.removed.toml
	$(PYTHON) flow/eco/frozen_except.py $(ECO_TOP)/patch.json --level top --out signoff/doa_top-eco1.removed.toml

eco-except-check: eco-except-check-engine eco-except-check-top

eco-except-check-engine: $(ECO_ENGINE)/patch.tcl
	$(PYTHON) flow/eco/frozen_except.py $(ECO_ENGINE)/patch.json --level engine --out $(ECO)/engine.removed.toml
	cmp $(ECO)/engine.removed.toml signoff/doa_engine-eco1.removed.toml

eco-except-check-top: $(ECO_TOP)/patch.tcl
	$(PYTHON) flow/eco/frozen_except.py $(ECO_TOP)/patch.json --level top --out $(ECO)/top.removed.toml
	cmp $(ECO)/top.removed.toml signoff/doa_top-eco1.removed.toml

# Sign off the ECO revision, the engine first
ECO_ENGINE_SIGNOFF := $(BUILD)/signoff/doa_engine-eco1
ECO_TOP_SIGNOFF := $(BUILD)/signoff/doa_top-eco1

signoff-engine-eco: eco-engine eco-except-check-engine
	signoff run signoff/doa_engine-eco1.toml $(SIGNOFF_FLAGS) --out $(ECO_ENGINE_SIGNOFF)

signoff-top-eco: eco-top eco-except-check-top
	signoff run signoff/doa_top-eco1.toml $(SIGNOFF_FLAGS) --out $(ECO_TOP_SIGNOFF)

# Record the top revision's power
# The top's power adds each engine copy's power from the engine revision's
# sign-off run, so this row can be written only once that run has passed.
record-top-eco-power: eco-top
	test -s $(ECO_ENGINE_SIGNOFF)/report.json
	signoff run signoff/doa_top-eco1.toml --only power --record -j 2 --out $(BUILD)/signoff/record-top-eco1
	grep -q '^doa_top-eco1,power_mw,' runs/signoff.csv

eco: eco-engine eco-top

# Pictures of both levels with the ECO's cells marked
ECO_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
ECO_PICTURE_LEF = $(foreach vt,R L SL,$(ECO_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64,$(ECO_KIT_LEF)/$(macro).lef)

eco-pictures: $(ECO_ENGINE)/final.def $(ECO_TOP)/final.def flow/eco/mark_cells.py
	mkdir -p doc/pictures/eco1
	$(PYTHON) flow/eco/mark_cells.py --def $(ECO_ENGINE)/final.def --lef $(ECO_PICTURE_LEF) --cells $(ECO_ENGINE)/eco.cells.txt \
	  --out doc/pictures/eco1/engine_eco_cells.png
	$(PYTHON) flow/eco/mark_cells.py --def $(ECO_TOP)/final.def --lef $(ECO_PICTURE_LEF) $(ECO_ENGINE)/doa_engine.lef \
	  --cells $(ECO_TOP)/eco.cells.txt --out doc/pictures/eco1/top_eco_cells.png

.PHONY: eco-pictures

.PHONY: eco eco-engine eco-top eco-except eco-except-check eco-except-check-engine eco-except-check-top \
        signoff-engine-eco signoff-top-eco record-top-eco-power

# Own checks of the ECO revision
# The same scripts as for the frozen design, on the revision's routed
# netlists and with the patched engine RTL where a simulation models the
# engines.
ECO_GATESIM := $(ECO)/gatesim
ECO_ENGINE_SIM_FILES = $(shell $(PYTHON) -c 'import json; d=json.load(open("designs/doa_engine-eco1.json")); print(" ".join(d["files"] + [m for x in d["macros"] for m in x["model"]]))')

eco-scan-sim: $(ECO_ENGINE)/final.v $(ECO_TOP)/final.v
	$(MAKE) scan-sim-engine scan-sim-top ENGINE_SCAN_NETLIST=$(ECO_ENGINE)/final.v TOP_SCAN_NETLIST=$(ECO_TOP)/final.v \
	  SCAN_SIM_DIR=$(ECO)/gatesim_scan

eco-standby-sim: $(ECO_TOP)/final.v $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_GATESIM)/standby
	$(PYTHON) tests/standby/engine_state.py --design designs/doa_engine-eco1.json --out $(ECO_GATESIM)/standby/engine_state.svh
	$(PYTHON) tests/standby/gate_netlist.py $< --out $(ECO_GATESIM)/standby --bench $(ECO_ENGINE_SIM_FILES) tests/standby/wake_check.sv tests/standby/standby_bench.sv
	$(GATESIM) $(GATESIM_PARAMETER) WAKE_CYCLES=64 -f $(ECO_GATESIM)/standby/files.f --top standby_bench --seed $(GATESIM_SEED) > $(ECO_GATESIM)/standby/standby.log 2>&1 || { grep -v warning $(ECO_GATESIM)/standby/standby.log | tail -40; exit 1; }
	grep -v warning $(ECO_GATESIM)/standby/standby.log | tail -8
	grep -q '^standby: PASS' $(ECO_GATESIM)/standby/standby.log

eco-reset-sim: $(ECO_TOP)/final.v
	@mkdir -p $(ECO_GATESIM)/reset
	$(PYTHON) tests/standby/gate_netlist.py $< --out $(ECO_GATESIM)/reset --bench tests/reset_known/engine_unknown.sv tests/standby/wake_check.sv tests/reset_known/reset_bench.sv
	$(GATESIM) $(GATESIM_PARAMETER) WAKE_CYCLES=64 -f $(ECO_GATESIM)/reset/files.f --top reset_bench --seed $(GATESIM_SEED) > $(ECO_GATESIM)/reset/reset.log 2>&1 || { tail -30 $(ECO_GATESIM)/reset/reset.log; exit 1; }
	tail -4 $(ECO_GATESIM)/reset/reset.log
	grep -q '^reset: PASS' $(ECO_GATESIM)/reset/reset.log

# Check that the reset simulation fails the frozen top's 16-cycle wake when
# it expects 64, at the wake's length and at the loss of pwr_good late in it
eco-reset-sim-broken: $(TOP)/final.v
	! $(MAKE) --no-print-directory reset-sim TOP_NETLIST=$(TOP)/final.v GATESIM_DIR=$(ECO_GATESIM)/broken \
	  SIM_WAKE="$(GATESIM_PARAMETER) WAKE_CYCLES=64" > $(ECO_GATESIM)/reset_broken.log 2>&1
	grep -m 1 "rst released after 16 edges of its clock in wake, expected 64" $(ECO_GATESIM)/broken/reset/reset.log
	grep -m 1 "pwr_ack 1 after a loss of pwr_good in the wake" $(ECO_GATESIM)/broken/reset/reset.log
	@echo "eco-reset-sim-broken: the reset simulation failed the 16-cycle wake, as it must"

eco-flat-timing: $(ECO_TOP)/final.odb $(ECO_ENGINE)/final.odb
	TOP_DIR=$(ECO_TOP) ENGINE_DIR=$(ECO_ENGINE) CORNER=ss REPORT=$(ECO_TOP)/flat_timing.ss.rpt $(LAYOUT) flow/checks/flat_timing.tcl
	TOP_DIR=$(ECO_TOP) ENGINE_DIR=$(ECO_ENGINE) CORNER=ff REPORT=$(ECO_TOP)/flat_timing.ff.rpt $(LAYOUT) flow/checks/flat_timing.tcl

eco-slvt: $(ECO_ENGINE)/final.v $(ECO_TOP)/final.v
	$(PYTHON) flow/checks/slvt_share.py --level doa_engine $(ECO_ENGINE)/final.v 8 --level doa_top $(ECO_TOP)/final.v 1

# Hold each level's slack and the flat slack within 5 ps of the frozen
# design's, from the sign-off runs and flat timing of the same build
ECO_GOALS = --level doa_engine $(ENGINE_SIGNOFF)/report.json $(ECO_ENGINE_SIGNOFF)/report.json \
            --level doa_top $(TOP_SIGNOFF)/report.json $(ECO_TOP_SIGNOFF)/report.json

eco-goals:
	$(PYTHON) flow/checks/eco_goals.py $(ECO_GOALS) --flat $(TOP) $(ECO_TOP)

# Check that a revision whose engine setup fell 6 ps fails
eco-goals-broken:
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["setup_slack_ns"] = json.load(open(sys.argv[2]))["figures"]["setup_slack_ns"] - 0.006; \
	  json.dump(report, open(sys.argv[3], "w"))' $(ECO_ENGINE_SIGNOFF)/report.json $(ENGINE_SIGNOFF)/report.json $(ECO)/broken_report.json
	! $(PYTHON) flow/checks/eco_goals.py --level doa_engine $(ENGINE_SIGNOFF)/report.json $(ECO)/broken_report.json \
	  --flat $(TOP) $(ECO_TOP) > $(ECO)/eco_goals_broken.log 2>&1
	grep -q '^eco_goals: FAIL doa_engine setup' $(ECO)/eco_goals_broken.log
	@echo "eco-goals-broken: the check failed on a 6 ps loss, as it must"

# Before-and-after table of the release run, for its record in runs/
ECO_RUN ?=

eco-before-after:
	@test -n "$(ECO_RUN)" || { echo "eco-before-after: name the run, as in make eco-before-after ECO_RUN=029"; exit 1; }
	$(PYTHON) flow/eco/before_after.py --build $(BUILD) --run $(ECO_RUN) --out runs/$(ECO_RUN)-before-after.inc

# Check that the table stops on a report that has not passed
eco-before-after-broken:
	rm -rf $(ECO)/before_after_broken
	mkdir -p $(ECO)/before_after_broken/signoff/doa_engine
	cp -r $(BUILD)/signoff/doa_top $(BUILD)/signoff/doa_engine-eco1 $(BUILD)/signoff/doa_top-eco1 \
	  $(ECO)/before_after_broken/signoff/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["verdict"] = "FAIL"; \
	  json.dump(report, open(sys.argv[2], "w"))' $(ENGINE_SIGNOFF)/report.json $(ECO)/before_after_broken/signoff/doa_engine/report.json
	ln -s $(abspath $(TOP)) $(ECO)/before_after_broken/top
	mkdir -p $(ECO)/before_after_broken/eco1 $(ECO)/before_after_broken/engine_be
	ln -s $(abspath $(ECO_TOP)) $(ECO)/before_after_broken/eco1/top
	ln -s $(abspath $(ECO_ENGINE)) $(ECO)/before_after_broken/eco1/engine_be
	ln -s $(abspath $(ENGINE_BE))/final.v $(ECO)/before_after_broken/engine_be/final.v
	! $(PYTHON) flow/eco/before_after.py --build $(ECO)/before_after_broken --run broken \
	  --out $(ECO)/before_after_broken/table.inc > $(ECO)/before_after_broken/log 2>&1
	grep -q 'before_after: FAIL, .*doa_engine/report.json says FAIL' $(ECO)/before_after_broken/log
	@echo "eco-before-after-broken: the table stopped on a failed report, as it must"

.PHONY: eco-before-after eco-before-after-broken

# Wire length of the revision by class of net, for the release run's record
WIRE_GROWTH := $(ECO)/wire_growth
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
WIRE_GROWTH_RUN = $(PYTHON) flow/eco/wire_growth.py --lef $(TECH_LEF)

eco-wire-growth:
	@test -n "$(ECO_RUN)" || { echo "eco-wire-growth: name the run, as in make eco-wire-growth ECO_RUN=029"; exit 1; }
	$(WIRE_GROWTH_RUN) --run $(ECO_RUN) --level engine $(ENGINE_BE)/final.def $(ECO_ENGINE)/final.def \
	  --level top $(TOP)/final.def $(ECO_TOP)/final.def --out runs/$(ECO_RUN)-wire-growth.inc

# Check that the table stops on a DEF without nets, on a wire it cannot read and on a cut file
eco-wire-growth-broken:
	mkdir -p $(WIRE_GROWTH)
	rm -f $(WIRE_GROWTH)/*.inc
	sed '/^NETS /,/^END NETS/d' $(ENGINE_BE)/final.def > $(WIRE_GROWTH)/no_nets.def
	sed '0,/NEW M3 ( \([0-9]*\) \([0-9]*\) ) (/s//NEW M3 ( \1 \2 ) BEND (/' $(ENGINE_BE)/final.def > $(WIRE_GROWTH)/bent.def
	head -n 1000000 $(ENGINE_BE)/final.def > $(WIRE_GROWTH)/cut.def
	for case in no_nets bent cut; do \
	  ! $(WIRE_GROWTH_RUN) --run broken --level engine $(WIRE_GROWTH)/$$case.def $(ECO_ENGINE)/final.def \
	    --out $(WIRE_GROWTH)/$$case.inc > $(WIRE_GROWTH)/$$case.log 2>&1 || exit 1; \
	  test ! -e $(WIRE_GROWTH)/$$case.inc || exit 1; \
	  tail -1 $(WIRE_GROWTH)/$$case.log; \
	done
	grep -q 'wire_growth: FAIL, .*no_nets.def: no NETS section' $(WIRE_GROWTH)/no_nets.log
	grep -q 'wire_growth: FAIL, .*bent.def: line [0-9]*: unparsed routing statement in net _000001_ at .BEND.' $(WIRE_GROWTH)/bent.log
	grep -q 'wire_growth: FAIL, .*cut.def: the file ends inside a section' $(WIRE_GROWTH)/cut.log
	@echo "eco-wire-growth-broken: the table stopped on each damaged DEF, as it must"

.PHONY: eco-wire-growth eco-wire-growth-broken

ECO_CHECKS = eco-except-check eco-scan-sim eco-standby-sim eco-reset-sim eco-reset-sim-broken eco-flat-timing eco-slvt \
             eco-range-proof eco-range-proof-broken eco-cases-check eco-bench-range eco-bench-broken eco-bench \
             wake-bench-broken

eco-checks: $(ECO_CHECKS)

.PHONY: eco-scan-sim eco-standby-sim eco-reset-sim eco-reset-sim-broken eco-flat-timing eco-slvt eco-goals eco-goals-broken eco-checks

# Release run of the frozen design and the ECO revision in one build
release-eco:
	BUILD=$(BUILD) THREADS=$(THREADS) bash flow/eco/release.sh

print-own-checks:
	@echo $(OWN_CHECKS) signoff-inputs-broken

print-eco-checks:
	@echo $(ECO_CHECKS)

.PHONY: release-eco print-own-checks print-eco-checks

include eco/bench.mk

