# Release 1.3: own checks of eco2 and eco3, their goals and spare lists

# Timing baseline of eco1
# eco1's slacks in the release run come from sign-off's timing groups on
# eco1's databases of the same build, so the goals never read an earlier
# run's reports. The top reads the engine's run that these targets write.
TIMING_GROUPS := slack,electrical,clocks
ECO1_TIMING := $(BUILD)/signoff-timing
ECO1_ENGINE_TIMING := $(ECO1_TIMING)/doa_engine-eco1
ECO1_TOP_TIMING := $(ECO1_TIMING)/doa_top-eco1

timing-engine-eco1: $(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.spef
	signoff run signoff/doa_engine-eco1.toml --only $(TIMING_GROUPS) -j $(THREADS) --out $(ECO1_ENGINE_TIMING)

timing-top-eco1: $(ECO_TOP)/final.def $(ECO_TOP)/final.spef
	test -s $(ECO1_ENGINE_TIMING)/report.json
	signoff run signoff/doa_top-eco1.toml -D engine_signoff=$(ECO1_ENGINE_TIMING) --only $(TIMING_GROUPS) -j $(THREADS) \
	  --out $(ECO1_TOP_TIMING)

.PHONY: timing-engine-eco1 timing-top-eco1

# Own checks of a revision
# The checks name as prerequisites only built files that no rule makes
# (netlists, DEFs, parasitics) and read the rest, such as the engine's
# abstract, without naming them, so that none of them starts the layout.
# $(1) is the revision, $(2) its folder, $(3) its engine's folder, $(4) its
# top's folder, $(5) and $(6) its engine's and top's sign-off runs, $(7) the
# bench run whose workload log gives its cell time and $(8) that log.
define revision_checks

# Scan shift through every chain of both levels
$(1)-scan-sim: $(3)/final.v $(4)/final.v
	$$(MAKE) --no-print-directory scan-sim-engine scan-sim-top ENGINE_SCAN_NETLIST=$(3)/final.v \
	  TOP_SCAN_NETLIST=$(4)/final.v SCAN_SIM_DIR=$(2)/gatesim_scan

# Check that the shift fails on a copy with one scan input tied low
$(1)-scan-sim-broken: $(3)/final.v $(4)/final.v
	$$(MAKE) --no-print-directory scan-sim-engine-broken scan-sim-top-broken ENGINE_SCAN_NETLIST=$(3)/final.v \
	  TOP_SCAN_NETLIST=$(4)/final.v SCAN_SIM_DIR=$(2)/gatesim_scan

# Flat timing in every mode at both corners
$(1)-flat-timing: $(3)/final.v $(3)/final.spef $(4)/final.v $(4)/final.spef
	TOP_DIR=$(4) ENGINE_DIR=$(3) CORNER=ss REPORT=$(4)/flat_timing.ss.rpt $$(LAYOUT) flow/checks/flat_timing.tcl
	TOP_DIR=$(4) ENGINE_DIR=$(3) CORNER=ff REPORT=$(4)/flat_timing.ff.rpt $$(LAYOUT) flow/checks/flat_timing.tcl

# Check that flat timing fails with 60 ps of setup and 20 ps of hold uncertainty
$(1)-flat-timing-broken: $(3)/final.v $(3)/final.spef $(4)/final.v $(4)/final.spef
	@mkdir -p $(2)/flat_timing_broken
	printf 'set_clock_uncertainty -setup 60 [get_clocks clk]\nset_clock_uncertainty -hold 20 [get_clocks clk]\n' \
	  > $(2)/flat_timing_broken/uncertainty.sdc
	for corner in ss ff; do \
	  ! TOP_DIR=$(4) ENGINE_DIR=$(3) CORNER=$$$$corner REPORT=$(2)/flat_timing_broken/flat_timing.$$$$corner.rpt \
	    EXTRA_SDC=$(2)/flat_timing_broken/uncertainty.sdc $$(LAYOUT) flow/checks/flat_timing.tcl \
	    > $(2)/flat_timing_broken/$$$$corner.log 2>&1 || exit 1; \
	  cat $(2)/flat_timing_broken/flat_timing.$$$$corner.rpt; \
	  grep -q '^FLAT TIMING FAIL' $(2)/flat_timing_broken/$$$$corner.log || exit 1; \
	done
	grep -qE '^func +ss +setup WNS +-' $(2)/flat_timing_broken/flat_timing.ss.rpt
	grep -qE '^standby +ff .*hold WNS +-' $(2)/flat_timing_broken/flat_timing.ff.rpt
	@echo "$(1)-flat-timing-broken: flat timing failed at both corners, as it must"

# SLVT share of both levels
$(1)-slvt: $(3)/final.v $(4)/final.v
	$$(PYTHON) flow/checks/slvt_share.py --level doa_engine $(3)/final.v 8 --level doa_top $(4)/final.v 1

# Check that the share fails on an engine whose RVT and LVT cells are made SLVT
$(1)-slvt-broken: $(3)/final.v $(4)/final.v
	@mkdir -p $(2)/slvt_broken
	sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(R|L) /\1SL /' $(3)/final.v > $(2)/slvt_broken/doa_engine.v
	! $$(PYTHON) flow/checks/slvt_share.py --level doa_engine $(2)/slvt_broken/doa_engine.v 8 --level doa_top $(4)/final.v 1 \
	  > $(2)/slvt_broken/slvt.log
	cat $(2)/slvt_broken/slvt.log
	grep -q '^FAIL  doa_engine: ' $(2)/slvt_broken/slvt.log
	@echo "$(1)-slvt-broken: the share failed, as it must"

# Channels between the engines of the routed top
$(1)-channels: $(4)/final.def
	$$(PYTHON) flow/checks/channels.py $(4)/final.def $(3)/doa_engine.lef

# Check that the channels fail with u_engine1 moved 6 um east
$(1)-channels-broken: $(4)/final.def
	@mkdir -p $(2)/channels_broken
	$$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(- u_engine1 doa_engine \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 6000), text); \
	  assert count == 1, "u_engine1 not found"; open(sys.argv[2], "w").write(text)' $(4)/final.def $(2)/channels_broken/final.def
	! $$(PYTHON) flow/checks/channels.py $(2)/channels_broken/final.def $(3)/doa_engine.lef > $(2)/channels_broken/channels.log
	cat $(2)/channels_broken/channels.log
	grep -q '^CHANNELS FAIL' $(2)/channels_broken/channels.log
	@echo "$(1)-channels-broken: the channels failed, as they must"

# IR drop maps of both levels from the revision's sign-off runs
$(1)-ir:
	rm -rf $(2)/ir_maps
	$$(PYTHON) flow/checks/ir_map.py $(5) --level engine --limits signoff/doa_engine.limits.toml --out $(2)/ir_maps \
	  --summary $(2)/ir_maps/loads.txt
	$$(PYTHON) flow/checks/ir_map.py $(6) --level top --limits signoff/doa_top.limits.toml --out $(2)/ir_maps \
	  --summary $(2)/ir_maps/loads.txt --append

# Check that the maps fail on a voltage file cut short
$(1)-ir-broken:
	rm -rf $(2)/ir_broken
	mkdir -p $(2)/ir_broken/ir $(2)/ir_broken/placement
	cp $(5)/placement/survey.tsv $(2)/ir_broken/placement/
	cp $(5)/ir/*.tcl $(5)/ir/*.csv $(2)/ir_broken/ir/
	head -n 2000 $(5)/ir/VDD.voltage.csv | head -c -20 > $(2)/ir_broken/ir/VDD.voltage.csv
	! $$(PYTHON) flow/checks/ir_map.py $(2)/ir_broken --level engine --limits signoff/doa_engine.limits.toml \
	  --out $(2)/ir_broken > $(2)/ir_broken.log 2>&1
	cat $(2)/ir_broken.log
	grep -q '^FAIL .*VDD.voltage.csv' $(2)/ir_broken.log

# Eight-target cell time of the revision's RTL
$(1)-cell-cycles: $(7)
	$$(PYTHON) flow/checks/cell_cycles.py $(8) --limits signoff/doa_top.limits.toml --revision $(1)

# Check that the figure fails one cycle over the limit and when it is missing
$(1)-cell-cycles-broken: $(7)
	@mkdir -p $(2)/cell_cycles_broken
	sed -E 's/^FIGURE cell_cycles [0-9]+$$$$/FIGURE cell_cycles 25701/' $(8) \
	  > $(2)/cell_cycles_broken/over.log
	grep -v '^FIGURE cell_cycles' $(8) > $(2)/cell_cycles_broken/missing.log
	! $$(PYTHON) flow/checks/cell_cycles.py $(2)/cell_cycles_broken/over.log --limits signoff/doa_top.limits.toml \
	  --revision $(1) > $(2)/cell_cycles_broken/over.out
	! $$(PYTHON) flow/checks/cell_cycles.py $(2)/cell_cycles_broken/missing.log --limits signoff/doa_top.limits.toml \
	  --revision $(1) > $(2)/cell_cycles_broken/missing.out
	cat $(2)/cell_cycles_broken/over.out $(2)/cell_cycles_broken/missing.out
	grep -q '^cell_cycles: FAIL $(1) 25,701 cycles against at most 25,700' $(2)/cell_cycles_broken/over.out
	grep -q '^cell_cycles: FAIL, .* holds 0 FIGURE cell_cycles lines' $(2)/cell_cycles_broken/missing.out
	@echo "$(1)-cell-cycles-broken: the figure failed over the limit and when missing, as it must"

.PHONY: $(1)-scan-sim $(1)-scan-sim-broken $(1)-flat-timing $(1)-flat-timing-broken $(1)-slvt $(1)-slvt-broken \
        $(1)-channels $(1)-channels-broken $(1)-ir $(1)-ir-broken $(1)-cell-cycles $(1)-cell-cycles-broken
endef

# eco2's RTL is eco1's, so its cell time is the workload run of eco1's bench
$(eval $(call revision_checks,eco2,$(ECO2),$(ECO2_ENGINE),$(ECO2_TOP),$(ECO2_ENGINE_SIGNOFF),$(ECO2_TOP_SIGNOFF),\
  eco-bench-workload,$(ECO_RUNS)/workload.log))
$(eval $(call revision_checks,eco3,$(ECO3),$(ECO3_ENGINE),$(ECO3_TOP),$(ECO3_ENGINE_SIGNOFF),$(ECO3_TOP_SIGNOFF),\
  eco3-bench-workload,$(ECO3_RUNS)/workload.log))

# Hold each level's slack and the flat slacks near eco1's of the same run
# Both revisions are held against eco1, never eco2 against eco1 and eco3
# against eco2, so that the two steps cannot add up.
ECO2_LIMIT_PS := 2
ECO3_LIMIT_PS := 5
ECO1_BASELINE = --level doa_engine $(ECO1_ENGINE_TIMING)/report.json $(1)/report.json \
                --level doa_top $(ECO1_TOP_TIMING)/report.json $(2)/report.json

eco2-goals:
	$(PYTHON) flow/checks/eco_goals.py --limit $(ECO2_LIMIT_PS) --baseline eco1 --revision eco2 \
	  $(call ECO1_BASELINE,$(ECO2_ENGINE_SIGNOFF),$(ECO2_TOP_SIGNOFF)) --flat $(ECO_TOP) $(ECO2_TOP)

eco3-goals:
	$(PYTHON) flow/checks/eco_goals.py --limit $(ECO3_LIMIT_PS) --baseline eco1 --revision eco3 \
	  $(call ECO1_BASELINE,$(ECO3_ENGINE_SIGNOFF),$(ECO3_TOP_SIGNOFF)) --flat $(ECO_TOP) $(ECO3_TOP)

# Check that each revision fails on an engine whose setup fell just past its limit
# The damaged report is eco1's own, less the loss, so the case needs only
# eco1's timing run. A 3 ps loss passes eco3's limit and must fail eco2's.
define goals_broken
	@mkdir -p $(2)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["setup_slack_ns"] -= float(sys.argv[3]) / 1000; json.dump(report, open(sys.argv[2], "w"))' \
	  $(ECO1_ENGINE_TIMING)/report.json $(2)/report.json $(3)
	! $(PYTHON) flow/checks/eco_goals.py --limit $(4) --baseline eco1 --revision $(1) \
	  --level doa_engine $(ECO1_ENGINE_TIMING)/report.json $(2)/report.json --flat $(ECO_TOP) $(ECO_TOP) > $(2)/goals.log 2>&1
	cat $(2)/goals.log
	grep -q '^eco_goals: FAIL doa_engine setup' $(2)/goals.log
	@echo "$(1)-goals-broken: a $(3) ps loss failed the $(4) ps limit, as it must"
endef

eco2-goals-broken:
	$(call goals_broken,eco2,$(ECO2)/goals_broken,3,$(ECO2_LIMIT_PS))

eco3-goals-broken:
	$(call goals_broken,eco3,$(ECO3)/goals_broken,6,$(ECO3_LIMIT_PS))

.PHONY: eco2-goals eco3-goals eco2-goals-broken eco3-goals-broken

# Spare-cell list of each level
# eco2's lists place every spare, and eco3's also give the spares that its
# change used, as its patch names them and its netlist shows them rewired.
# A list is written afresh each time, in a second, and names none of the
# layout's files as a prerequisite, so that it never starts the layout.
SPARE_LIST = $(PYTHON) flow/eco/spare_list.py
SPARE_LIST_FILE := spare_list.tsv

$(ECO2_ENGINE)/$(SPARE_LIST_FILE): FORCE
	$(SPARE_LIST) --level engine --spares $(ECO2_ENGINE)/spares.tcl --def $(ECO2_ENGINE)/final.def --out $@

$(ECO2_TOP)/$(SPARE_LIST_FILE): FORCE
	$(SPARE_LIST) --level top --spares $(ECO2_TOP)/spares.tcl --def $(ECO2_TOP)/final.def --out $@

$(ECO3_ENGINE)/$(SPARE_LIST_FILE): FORCE
	$(SPARE_LIST) --level engine --spares $(ECO2_ENGINE)/spares.tcl --def $(ECO3_ENGINE)/final.def \
	  --patch $(ECO3_ENGINE)/patch.json --start-netlist $(ECO2_ENGINE)/final.v --netlist $(ECO3_ENGINE)/final.v --out $@

$(ECO3_TOP)/$(SPARE_LIST_FILE): FORCE
	$(SPARE_LIST) --level top --spares $(ECO2_TOP)/spares.tcl --def $(ECO3_TOP)/final.def \
	  --patch $(ECO3_TOP)/patch.json --start-netlist $(ECO2_TOP)/final.v --netlist $(ECO3_TOP)/final.v --out $@

spare-list-eco2: $(ECO2_ENGINE)/$(SPARE_LIST_FILE) $(ECO2_TOP)/$(SPARE_LIST_FILE)
spare-list-eco3: $(ECO3_ENGINE)/$(SPARE_LIST_FILE) $(ECO3_TOP)/$(SPARE_LIST_FILE)

# Test the list on the hand-made cases
SPARE_CASES := tests/cases/spare_list
SPARE_TEST := $(BUILD)/spare_list_test
spare_case = --spares $(SPARE_CASES)/$(1)/spares.tcl --def $(SPARE_CASES)/$(1)/eco3.def --patch $(SPARE_CASES)/$(1)/patch.json \
  --start-netlist $(SPARE_CASES)/$(1)/eco2.v --netlist $(SPARE_CASES)/$(1)/eco3.v

spare-list-test:
	@mkdir -p $(SPARE_TEST)
	$(PYTHON) tests/spare_list/make_cases.py --check $(SPARE_CASES)
	$(SPARE_LIST) --level engine --spares $(SPARE_CASES)/used/spares.tcl --def $(SPARE_CASES)/used/eco2.def --out $(SPARE_TEST)/eco2.tsv
	$(SPARE_LIST) --level engine $(call spare_case,used) --out $(SPARE_TEST)/eco3.tsv
	for revision in eco2 eco3; do \
	  grep -v '^#' $(SPARE_TEST)/$$revision.tsv > $(SPARE_TEST)/$$revision.rows; \
	  grep -v '^#' $(SPARE_CASES)/used/expected_$$revision.tsv > $(SPARE_TEST)/$$revision.expected; \
	  diff $(SPARE_TEST)/$$revision.expected $(SPARE_TEST)/$$revision.rows || exit 1; \
	done
	@echo "spare-list-test: both lists equal the expected rows"

# Check that the list fails on each damaged case
SPARE_BROKEN_CASES := unlisted unused kept unplaced resized cut untied
spare_message_unlisted := spare_g01_xor2 is rewired in .*, but .* does not list it
spare_message_unused := lists spare_g00_nand2 as used, but its pins in .* are as in the start
spare_message_kept := spare_g01_flop0 is renamed to .* still holds spare_g01_flop0
spare_message_unplaced := spare_g01_inv0 is not placed in
spare_message_resized := spare_g00_xor2 is a XOR2xp5_ASAP7_75t_R in .*, the plan made it a XOR2x1_ASAP7_75t_R
spare_message_cut := eco3.def ends inside its COMPONENTS section
spare_message_untied := freed cell _101_ is tied to the tie cells of 0 groups

spare-list-test-broken:
	@mkdir -p $(SPARE_TEST)
	$(foreach case,$(SPARE_BROKEN_CASES),! $(SPARE_LIST) --level engine $(call spare_case,$(case)) \
	  --out $(SPARE_TEST)/$(case).tsv > $(SPARE_TEST)/$(case).log && tail -1 $(SPARE_TEST)/$(case).log \
	  && grep -q '^spare_list: FAIL, .*$(spare_message_$(case))' $(SPARE_TEST)/$(case).log &&) true
	@echo "spare-list-test-broken: the list failed on all $(words $(SPARE_BROKEN_CASES)) damaged cases, as it must"

.PHONY: spare-list-eco2 spare-list-eco3 spare-list-test spare-list-test-broken

# Lists of own checks
# eco2 repeats eco1's RTL, so its function checks are eco1's. The reset and
# standby simulations of eco3's routed top are in eco/verify13.mk.
ECO2_CHECKS = eco2-scan-sim eco2-scan-sim-broken eco2-flat-timing eco2-flat-timing-broken eco2-ir eco2-ir-broken \
              eco2-slvt eco2-slvt-broken eco2-channels eco2-channels-broken eco2-cell-cycles eco2-cell-cycles-broken \
              spare-list-eco2 spare-list-test spare-list-test-broken
ECO3_CHECKS = eco3-scan-sim eco3-scan-sim-broken eco3-flat-timing eco3-flat-timing-broken eco3-ir eco3-ir-broken \
              eco3-slvt eco3-slvt-broken eco3-channels eco3-channels-broken eco3-cell-cycles eco3-cell-cycles-broken \
              eco3-reset-sim eco3-reset-sim-broken eco3-standby-sim eco3-standby-sim-broken spare-list-eco3

print-eco2-checks:
	@echo $(ECO2_CHECKS)

print-eco3-checks:
	@echo $(ECO3_CHECKS)

.PHONY: print-eco2-checks print-eco3-checks

# Release run of release 1.3
# Name the run (RELEASE_RUN) for the hand-off's manifests and run 029's
# sign-off report folder (RELEASE12_REPORTS), which may be absent.
RELEASE_RUN ?=
RELEASE12_REPORTS ?= $(BUILD)/run029/signoff

release-13:
	BUILD=$(BUILD) THREADS=$(THREADS) RELEASE_RUN=$(RELEASE_RUN) RECHECK_REPORTS=$(RELEASE12_REPORTS) bash flow/eco/release13.sh

.PHONY: release-13

# The spare-cell list's cases run with the checks beyond CI
CHECKS_MORE += spare-list-test+spare-list-test-broken

# Pictures of the spare cells (eco2) and of what eco3 uses and frees
ECO_PICTURE_LEF = $(CELL_LEF) $(ENGINE_MACRO_LEF)

doc/pictures/eco2/engine_spares.png: $(ECO2_ENGINE)/final.def flow/eco/mark_cells.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/mark_cells.py --def $< --lef $(ECO_PICTURE_LEF) --cells $(ECO2_ENGINE)/eco.cells.txt --out $@

doc/pictures/eco2/top_spares.png: $(ECO2_TOP)/final.def flow/eco/mark_cells.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/mark_cells.py --def $< --lef $(ECO_PICTURE_LEF) $(ECO2_ENGINE)/doa_engine.lef \
	  --cells $(ECO2_TOP)/eco.cells.txt --out $@

$(ECO3)/%_used.txt: $(ECO3)/%/patch.json flow/eco/used_cells.py
	$(PYTHON) flow/eco/used_cells.py $< > $@

doc/pictures/eco3/engine_used.png: $(ECO3_ENGINE)/final.def $(ECO3)/engine_be_used.txt flow/eco/mark_cells.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/mark_cells.py --def $< --lef $(ECO_PICTURE_LEF) --cells $(ECO3)/engine_be_used.txt --out $@

doc/pictures/eco3/top_used.png: $(ECO3_TOP)/final.def $(ECO3)/top_used.txt flow/eco/mark_cells.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/mark_cells.py --def $< --lef $(ECO_PICTURE_LEF) $(ECO3_ENGINE)/doa_engine.lef \
	  --cells $(ECO3)/top_used.txt --out $@

eco2-pictures: doc/pictures/eco2/engine_spares.png doc/pictures/eco2/top_spares.png
eco3-pictures: doc/pictures/eco3/engine_used.png doc/pictures/eco3/top_used.png

.PHONY: eco2-pictures eco3-pictures
