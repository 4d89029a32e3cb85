# Nizwa-DOA build

include tools/tools.mk

PYTHON ?= python3

# Products
# The design of the specification builds in build/. The derivative that
# VARIANT names builds in a folder of its own and is signed off under its own
# names, with the same configuration files run with a variable.
VARIANT ?=
ifeq ($(VARIANT),)
BUILD := build
PRODUCT :=
SIGNOFF_VARS :=
PICTURES := doc/pictures
TOP_DESIGN := design.json
ENGINE_DESIGN := designs/doa_engine.json
else ifeq ($(VARIANT),compact)
BUILD := build/compact
PRODUCT := -compact
SIGNOFF_VARS := -D variant=compact
PICTURES := doc/pictures/compact
TOP_DESIGN := designs/doa_top-compact.json
ENGINE_DESIGN := designs/doa_engine-compact.json
else
$(error VARIANT is empty for the design of the specification, or compact)
endif
REAL_BUILD = $(realpath $(BUILD))
ENGINE_NAME := doa_engine$(PRODUCT)
TOP_NAME := doa_top$(PRODUCT)
ENGINE_SIGNOFF := $(BUILD)/signoff/$(ENGINE_NAME)
TOP_SIGNOFF := $(BUILD)/signoff/$(TOP_NAME)
ENGINE_OUTLINE ?= flow/engine/outline$(PRODUCT).tcl

# RTL lists from the design files
# The derivative's design files take the sequencer, the clamps and the
# testbench from a copy with the wake's patches and the clamp's
# (eco/wake/wake.mk).
rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(f for f in json.load(open("$(1)"))["files"] if not f.startswith("sim/")))')
ENGINE_RTL = $(call rtl_files,designs/doa_engine.json)
TOP_RTL = $(call rtl_files,$(TOP_DESIGN))
BENCH_FILES = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(TOP_DESIGN)")); print(" ".join(d["files"] + [f for m in d["macros"] for f in m["model"]] + d["bench"]["files"]))')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split()[0].removeprefix("+test=") for p in json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]))')

# Content stamps
# A stage is redone when the hash of its inputs changes, not when their dates
# do, because every checkout gets new dates. A layout stage is stamped on the
# database that it reads, not on the DEF beside it, because an ECO can change
# a flag that only the database holds (dont_touch, a LOCKED placement).
# write_db gives the same bytes each time that it writes the same database.
# Each make writes its own copy of the new stamp and renames it, because
# makes that run side by side each write the stamps of the stages that they
# read.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS) threads=$(THREADS)"; sha256sum $(1); } > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

# Checks are never files
.PHONY: model-test cases cases-check function-top function-engine floorplan-rules-engine \
        floorplan-rules-broken slvt-synth slvt-routed early-engine-global test
.PHONY: FORCE all synth-engine synth-top floorplan-engine place-engine ci-engine equivalence-engine \
        equivalence-magnitude equivalence-multiplier equivalence-magnitude-broken \
        equivalence-multiplier-broken picture-engine cells-engine early-engine early-top bench test clean-engine

all: place-engine synth-top

# Synthesis
$(BUILD)/synth/engine.stamp: FORCE
	$(call stamp,tools/synth.tcl constraints/doa_engine.*.sdc designs/doa_engine.json $(ENGINE_RTL))

$(BUILD)/synth/engine/doa_engine.v: $(BUILD)/synth/engine.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(ENGINE_RTL) > $(@D)/files.txt
	$(SYNTHESIZE) engine $(@D) $(THREADS) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@sed -n 2,5p $(@D)/results.rpt

$(BUILD)/synth/top.stamp: FORCE $(if $(VARIANT),$(BUILD)/wake/src/applied)
	$(call stamp,tools/synth.tcl constraints/doa_top.*.sdc $(TOP_DESIGN) $(TOP_RTL))

$(BUILD)/synth/top/doa_top.v: $(BUILD)/synth/top.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.txt
	$(SYNTHESIZE) top $(@D) $(THREADS) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@sed -n 2,5p $(@D)/results.rpt

synth-engine: $(BUILD)/synth/engine/doa_engine.v cells-engine
synth-top: $(BUILD)/synth/top/doa_top.v cells-top

cells-engine: $(BUILD)/synth/engine/doa_engine.v
	tclsh flow/common/cell_report.tcl $< flow/engine/units.txt | tee $(BUILD)/synth/engine/units.rpt

cells-top: $(BUILD)/synth/top/doa_top.v
	tclsh flow/common/cell_report.tcl $< flow/top/units.txt | tee $(BUILD)/synth/top/units.rpt

# Engine floorplan and grid
ENGINE := $(BUILD)/engine
LAYOUT_ENV = OUT=$(ENGINE) THREADS=$(THREADS)

$(ENGINE)/floorplan.stamp: FORCE $(BUILD)/synth/engine/doa_engine.v
	$(call stamp,$(BUILD)/synth/engine/doa_engine.v flow/common/platform.tcl flow/engine/floorplan.tcl $(ENGINE_OUTLINE) flow/engine/power.tcl constraints/doa_engine.*.sdc)

$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
	$(LAYOUT_ENV) NETLIST=$(BUILD)/synth/engine/doa_engine.v OUTLINE=$(ENGINE_OUTLINE) $(LAYOUT) -log $(ENGINE)/floorplan.log flow/engine/floorplan.tcl

floorplan-engine: $(ENGINE)/floorplan.odb

# Engine placement
$(ENGINE)/global.stamp: FORCE $(ENGINE)/floorplan.odb
	$(call stamp,$(ENGINE)/floorplan.odb flow/common/session.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/engine/global_place.tcl)

$(ENGINE)/global.odb: $(ENGINE)/global.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(ENGINE)/global.log flow/engine/global_place.tcl

$(ENGINE)/placed.stamp: FORCE $(ENGINE)/global.odb
	$(call stamp,$(ENGINE)/global.odb flow/common/session.tcl flow/engine/detail_place.tcl)

$(ENGINE)/placed.odb: $(ENGINE)/placed.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(ENGINE)/placed.log flow/engine/detail_place.tcl

place-engine: $(ENGINE)/placed.odb picture-engine

picture-engine: $(ENGINE)/placed.png

$(ENGINE)/placed.png: $(ENGINE)/placed.odb
	QT_QPA_PLATFORM=offscreen DEF=$(ENGINE)/placed.def PNG=$@ openroad -no_splash -exit flow/common/picture.tcl

# Continuous integration through global placement
ci-engine: $(ENGINE)/global.odb
	$(LAYOUT_ENV) $(LAYOUT) -log $(ENGINE)/check.log flow/engine/check.tcl

# Equivalence of the scan netlist with the RTL
equivalence-engine: $(ENGINE)/global.odb
	$(EQUIVALENCE) engine $(REAL_BUILD)/engine/equivalence $(ENGINE)/global.v $(BUILD)/synth/engine $(THREADS) $(ENGINE_RTL)

# Equivalence of each lane's arithmetic units
# A unit is cut out of the synthesized engine netlist at its registers and
# proved alone against its RTL, with every register brought out as a port, so
# that each partial product is a compare point of its own.
LANE_NUMBERS = 0 1 2 3
MAGNITUDE_REGISTERS = magnitude i_high_high i_high_low i_low_low q_high_high q_high_low q_low_low
MULTIPLIER_REGISTERS = product_i product_q ii_high ii_low qq_high qq_low iq_high iq_low qi_high qi_low

magnitude_unit = 'g_lane[$(1)].u_lane.u_magnitude.' \
  -input 'value_i=g_lane[$(1)].u_lane.spectrum_i' -input 'value_q=g_lane[$(1)].u_lane.spectrum_q' \
  $(foreach register,$(MAGNITUDE_REGISTERS),-output '$(register)=g_lane[$(1)].u_lane.u_magnitude.$(register)')
multiplier_unit = 'g_lane[$(1)].u_lane.u_multiplier.' \
  $(foreach operand,operand_a_i operand_a_q operand_b_i operand_b_q,-input '$(operand)=g_lane[$(1)].u_lane.$(operand)') \
  $(foreach register,$(MULTIPLIER_REGISTERS),-output '$(register)=g_lane[$(1)].u_lane.u_multiplier.$(register)')

equivalence-magnitude: $(addprefix equivalence-magnitude-,$(LANE_NUMBERS))
equivalence-multiplier: $(addprefix equivalence-multiplier-,$(LANE_NUMBERS))

equivalence-magnitude-%: $(BUILD)/synth/engine/doa_engine.v
	$(EQUIVALENCE_UNIT) $(REAL_BUILD)/equivalence/magnitude-$* $< doa_magnitude $(THREADS) \
	  rtl/engine/doa_magnitude.sv $(call magnitude_unit,$*)

equivalence-multiplier-%: $(BUILD)/synth/engine/doa_engine.v
	$(EQUIVALENCE_UNIT) $(REAL_BUILD)/equivalence/multiplier-$* $< doa_complex_multiplier $(THREADS) \
	  rtl/engine/doa_complex_multiplier.sv $(call multiplier_unit,$*)

# Check that each proof fails on a wrong copy of its RTL
# Each copy is wrong for one operand value in 65,536 or more, which random
# cycles would rarely reach.
define broken_unit
	@mkdir -p $(BUILD)/equivalence
	patch -s -o $(REAL_BUILD)/equivalence/$(2)_broken.sv rtl/engine/$(2).sv tests/equivalence/$(1)_broken.patch
	! $(EQUIVALENCE_UNIT) $(REAL_BUILD)/equivalence/$(1)-broken $< $(2) $(THREADS) \
	  $(BUILD)/equivalence/$(2)_broken.sv $(3) > $(BUILD)/equivalence/$(1)-broken.log 2>&1
	grep 'differs (exit 1)' $(BUILD)/equivalence/$(1)-broken.log
endef

equivalence-magnitude-broken: $(BUILD)/synth/engine/doa_engine.v
	$(call broken_unit,magnitude,doa_magnitude,$(call magnitude_unit,0))

equivalence-multiplier-broken: $(BUILD)/synth/engine/doa_engine.v
	$(call broken_unit,multiplier,doa_complex_multiplier,$(call multiplier_unit,0))

# Early sign-off, each run in its own folder
early-engine: $(ENGINE)/placed.odb
	signoff run signoff/doa_engine.toml $(SIGNOFF_VARS) --early $(ENGINE)/placed.def -j $(THREADS) --out $(BUILD)/signoff-early-engine

early-top: $(BUILD)/synth/top/doa_top.v
	signoff run signoff/doa_top.toml $(SIGNOFF_VARS) --early $(BUILD)/synth/top/doa_top.v -j $(THREADS) --out $(BUILD)/signoff-early-top

# Testbench in the simulator
# The clock gate wrapper instantiates a kit cell, whose model the kit has.
# DOA_TB_PROBES adds the power probes on the RTL (tb/doa_tb_probes.sv), which
# reach inside the design and so are left out of every sign-off build.
BENCH_DEFINES = -DDOA_TB_PROBES
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BUILD)/bench.stamp: FORCE
	$(call stamp,$(BENCH_FILES) Makefile)

$(BUILD)/bench/Vdoa_tb: $(BUILD)/bench.stamp
	@mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_DEFINES) --top-module doa_tb -Mdir $(@D)/obj -o ../Vdoa_tb $(SIMULATOR_LIBRARY) $(KIT_CELL_MODELS) $(BENCH_FILES)

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(BUILD)/bench/Vdoa_tb
	$(BUILD)/bench/Vdoa_tb +test=$*

# Reference model and its cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Folders that later releases' generators and other tools write are left
# out of a copy
RELEASED_CASES := $(BUILD)/released_cases

cases-check:
	rm -rf $(RELEASED_CASES)
	cp -r tests/cases $(RELEASED_CASES)
	rm -rf $(addprefix $(RELEASED_CASES)/,range wake peak peak_results spare_list metal_hold)
	$(PYTHON) model/gen_cases.py --check $(RELEASED_CASES)

# Testbench, mutants and design checks of both levels
# The cores are given, because sign-off takes every core of the machine
# otherwise, and a mutant that is still undecided after a fixed time
# survives.
function-top:
	signoff run signoff/doa_top.toml $(SIGNOFF_VARS) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff-function-top

function-engine:
	signoff run signoff/doa_engine.toml $(SIGNOFF_VARS) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff-function-engine

# Mutants of the top that no port shows, proved equal to the design
MUTANT_PROOFS = 24 90

proof-mutants: $(addprefix proof-mutant-,$(MUTANT_PROOFS))

proof-mutant-%:
	$(MUTANT_PROOF) $* $(REAL_BUILD)/mutant_proofs/$* $(THREADS)

# Check that each proof finds the difference of a change that the ports show
proof-mutants-broken:
	@mkdir -p $(BUILD)/mutant_proofs
	$(MUTANT_PROOF) 24-broken $(REAL_BUILD)/mutant_proofs/24-broken $(THREADS) | tee $(BUILD)/mutant_proofs/24-broken.log
	grep -q "against the design: not proved (exit 1)" $(BUILD)/mutant_proofs/24-broken.log
	$(MUTANT_PROOF) 90-broken $(REAL_BUILD)/mutant_proofs/90-broken $(THREADS) | tee $(BUILD)/mutant_proofs/90-broken.log
	grep -q "against the design: not proved (exit 1)" $(BUILD)/mutant_proofs/90-broken.log

.PHONY: proof-mutants proof-mutants-broken

# Floorplan and scan rules
floorplan-rules-engine: $(ENGINE)/placed.odb
	DEF=$(ENGINE)/placed.def OUTLINE=$(ENGINE_OUTLINE) openroad -no_splash -exit flow/checks/floorplan_rules.tcl

# Check that the rules fail on a broken copy
floorplan-rules-broken: $(ENGINE)/placed.odb
	$(PYTHON) tests/floorplan/break_floorplan.py $(ENGINE)/placed.def $(ENGINE)/broken.def
	! DEF=$(ENGINE)/broken.def OUTLINE=$(ENGINE_OUTLINE) openroad -no_splash -exit flow/checks/floorplan_rules.tcl > $(ENGINE)/broken.rules.log 2>&1
	grep FAIL $(ENGINE)/broken.rules.log
	printf 'set sites 2\n' > $(ENGINE)/broken_outline.tcl
	! DEF=$(ENGINE)/placed.def OUTLINE=$(ENGINE)/broken_outline.tcl openroad -no_splash -exit flow/checks/floorplan_rules.tcl \
	  > $(ENGINE)/broken.outline.log 2>&1
	grep 'FAIL  settings/sites' $(ENGINE)/broken.outline.log

# Floorplan rules of the derivative, beside the default build
floorplan-rules-compact:
	$(MAKE) --no-print-directory floorplan-rules-engine floorplan-rules-broken VARIANT=compact

.PHONY: floorplan-rules-compact

# SLVT share of the synthesized levels
slvt-synth: $(BUILD)/synth/engine/doa_engine.v $(BUILD)/synth/top/doa_top.v
	$(PYTHON) flow/checks/slvt_share.py --level doa_engine $(BUILD)/synth/engine/doa_engine.v 8 \
	  --level doa_top $(BUILD)/synth/top/doa_top.v 1

# Early sign-off of the engine after global placement
early-engine-global: $(ENGINE)/global.odb
	signoff run signoff/doa_engine.toml $(SIGNOFF_VARS) --early $(ENGINE)/global.def -j $(THREADS) \
	  --out $(BUILD)/signoff-early-engine-global

# Continuous integration
# Both levels' bench, mutants and coverage run on the RTL. The engine is
# placed globally and checked there, its netlist proved equal to the RTL and
# held to the floorplan rules, and both levels' constraints are held to the
# limits. Checks joined by + run in order in one lane, because they build
# the same netlist and placement. The lanes take the longest checks first.
# Four lanes leave room for the newest patch set's two function checks.
CI_LANES = 4
CI_ENGINE = ci-engine+equivalence-engine+floorplan-rules-engine+early-engine-global

# Function checks of the newest patch set, beside the default build's
# Name its sign-off function checks of both levels and its bench checks here.
# A target that ends in -source, such as its patched sources, is built before
# the lanes start, because checks in several lanes read it. The function
# checks go first, because they are the longest. The wake checks of the
# testbench run on the RTL in a lane of their own.
CI_NEWEST = eco-source function-top-eco1 function-engine-eco1 wake-bench-broken+wake-bench-power

CI_CHECKS = function-top $(filter function-%,$(CI_NEWEST)) $(CI_ENGINE) function-engine \
            $(filter-out %-source function-%,$(CI_NEWEST)) early-top

test: $(filter %-source,$(CI_NEWEST))
	CHECK_LOGS=$(BUILD)/ci CHECK_LANES=$(CI_LANES) bash tests/ci_checks.sh $(CI_CHECKS)

# Checks beyond CI
# Run them before a release and after a change to what they cover. The
# released case generator does not know tests/cases/range, so the patched
# generator checks every case folder (eco-cases-check).
CHECKS_MORE = equivalence-magnitude+equivalence-multiplier+equivalence-magnitude-broken+equivalence-multiplier-broken+slvt-synth+floorplan-rules-broken \
              $(ECO_MORE) floorplan-rules-compact bench wake-bench proof-mutants+proof-mutants-broken model-test

checks-more: eco-source
	CHECK_LOGS=$(BUILD)/checks-more CHECK_LANES=$(CI_LANES) bash tests/ci_checks.sh $(CHECKS_MORE)

.PHONY: checks-more

clean-engine:
	rm -rf $(ENGINE)/*.odb $(ENGINE)/*.def $(ENGINE)/*.stamp $(BUILD)/synth/engine*

# Engine clock tree, routing and hand-off views
ENGINE_BE := $(BUILD)/engine_be
BE_ENV = OUT=$(ENGINE_BE) THREADS=$(THREADS)

$(ENGINE_BE)/cts.stamp: FORCE $(ENGINE)/placed.odb
	$(call stamp,$(ENGINE)/placed.odb flow/common/platform.tcl flow/common/session.tcl flow/engine/corners.tcl flow/engine/cts.tcl tools/hooks/clock_tree.tcl constraints/doa_engine.clock.sdc constraints/doa_engine.func.sdc constraints/doa_engine.ports.sdc)

$(ENGINE_BE)/cts.odb: $(ENGINE_BE)/cts.stamp
	$(BE_ENV) PLACED=$(ENGINE)/placed.odb $(LAYOUT) -log $(ENGINE_BE)/cts.log flow/engine/cts.tcl

$(ENGINE_BE)/route.stamp: FORCE $(ENGINE_BE)/cts.odb
	$(call stamp,$(ENGINE_BE)/cts.odb flow/engine/corners.tcl flow/engine/route.tcl)

$(ENGINE_BE)/route.odb: $(ENGINE_BE)/route.stamp
	$(BE_ENV) $(LAYOUT) -log $(ENGINE_BE)/route.log flow/engine/route.tcl

$(ENGINE_BE)/eco.stamp: FORCE $(ENGINE_BE)/route.odb
	$(call stamp,$(ENGINE_BE)/route.odb flow/engine/eco.tcl tools/hooks/route_repair.tcl)

$(ENGINE_BE)/eco.odb: $(ENGINE_BE)/eco.stamp
	$(BE_ENV) $(LAYOUT) -log $(ENGINE_BE)/eco.log flow/engine/eco.tcl

$(ENGINE_BE)/final.stamp: FORCE $(ENGINE_BE)/eco.odb
	$(call stamp,$(ENGINE_BE)/eco.odb flow/engine/corners.tcl flow/engine/finish.tcl tools/hooks/extract.tcl constraints/doa_engine.shift.sdc)

$(ENGINE_BE)/final.odb: $(ENGINE_BE)/final.stamp
	$(BE_ENV) $(LAYOUT) -log $(ENGINE_BE)/final.log flow/engine/finish.tcl

$(ENGINE_BE)/final.gds: $(ENGINE_BE)/final.odb flow/engine/gds.py
	klayout -zz -r flow/engine/gds.py -rd def_file=$(ENGINE_BE)/final.def -rd gds_file=$@ > $(ENGINE_BE)/gds.log

$(ENGINE_BE)/doa_engine_%.lib: $(ENGINE_BE)/final.odb flow/engine/views.tcl
	$(BE_ENV) CORNER=$(shell echo $* | tr a-z A-Z) $(LAYOUT) -log $(ENGINE_BE)/views_$*.log flow/engine/views.tcl

$(ENGINE_BE)/doa_engine.lef: $(ENGINE_BE)/doa_engine_tt.lib

$(ENGINE_BE)/final.png: $(ENGINE_BE)/final.odb flow/engine/pictures.tcl
	QT_QPA_PLATFORM=offscreen OUT=$(ENGINE_BE) openroad -no_splash -exit flow/engine/pictures.tcl

$(ENGINE_BE)/clock_tree.png: $(ENGINE_BE)/final.odb flow/engine/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen OUT=$(ENGINE_BE) openroad -gui -no_splash flow/engine/clock_picture.tcl

route-engine: $(ENGINE_BE)/final.gds views-engine pictures-engine
views-engine: $(addprefix $(ENGINE_BE)/doa_engine,.lef _ss.lib _tt.lib _ff.lib)
pictures-engine: $(ENGINE_BE)/final.png $(ENGINE_BE)/clock_tree.png

# Sign-off of the engine, whole and by groups
signoff-engine: route-engine
	signoff run signoff/doa_engine.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) --out $(ENGINE_SIGNOFF)

signoff-engine-timing: $(ENGINE_BE)/final.gds views-engine
	signoff run signoff/doa_engine.toml $(SIGNOFF_VARS) --only slack,electrical,clocks --out $(BUILD)/signoff-engine-timing

.PHONY: route-engine views-engine pictures-engine signoff-engine signoff-engine-timing

# Top layout
TOP := $(BUILD)/top
TOP_ENV = TOP_OUT=$(TOP) THREADS=$(THREADS) TOP_NETLIST=$(BUILD)/synth/top/doa_top.v \
          ENGINE_LEF=$(ENGINE_BE)/doa_engine.lef ENGINE_VIEWS=$(ENGINE_BE)/doa_engine
TOP_COMMON = flow/top/setup.tcl flow/top/engine_keepout.tcl

$(TOP)/floorplan.stamp: FORCE $(BUILD)/synth/top/doa_top.v $(ENGINE_BE)/doa_engine.lef
	$(call stamp,$(BUILD)/synth/top/doa_top.v $(ENGINE_BE)/doa_engine.lef $(TOP_COMMON) flow/top/floorplan.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(LAYOUT) -log $(TOP)/floorplan.log flow/top/floorplan.tcl

$(TOP)/grid.stamp: FORCE $(TOP)/floorplan.odb
	$(call stamp,$(TOP)/floorplan.odb flow/top/grid.tcl flow/bumps/bump_map.py)

$(TOP)/grid.odb: $(TOP)/grid.stamp
	$(TOP_ENV) $(LAYOUT) -log $(TOP)/grid.log flow/top/grid.tcl
	$(PYTHON) flow/bumps/bump_map.py --outline $(TOP)/outline.tsv --out $(TOP) > $(TOP)/bumps.log

$(TOP)/placed.stamp: FORCE $(TOP)/grid.odb $(ENGINE_BE)/doa_engine_ss.lib
	$(call stamp,$(TOP)/grid.odb $(ENGINE_BE)/doa_engine_ss.lib constraints/doa_top.*.sdc $(TOP_COMMON) flow/top/place.tcl flow/top/scan.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl)

$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(TOP_ENV) ENGINE_LIB=$(ENGINE_BE)/doa_engine_ss.lib $(LAYOUT) -log $(TOP)/place.log flow/top/place.tcl

$(TOP)/cts.stamp: FORCE $(TOP)/placed.odb $(ENGINE_BE)/doa_engine_ss.lib $(ENGINE_BE)/doa_engine_ff.lib
	$(call stamp,$(TOP)/placed.odb $(ENGINE_BE)/doa_engine_ss.lib $(ENGINE_BE)/doa_engine_ff.lib $(TOP_COMMON) flow/top/cts.tcl)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(TOP_ENV) $(LAYOUT) -log $(TOP)/cts.log flow/top/cts.tcl

$(TOP)/route.stamp: FORCE $(TOP)/cts.odb
	$(call stamp,$(TOP)/cts.odb $(TOP_COMMON) flow/top/route.tcl tools/hooks/routed_timing.tcl)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(TOP_ENV) $(LAYOUT) -log $(TOP)/route.log flow/top/route.tcl

$(TOP)/final.stamp: FORCE $(TOP)/route.odb
	$(call stamp,$(TOP)/route.odb $(TOP_COMMON) flow/top/finish.tcl flow/top/keepout.py)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(TOP_ENV) $(LAYOUT) -log $(TOP)/finish.log flow/top/finish.tcl
	$(PYTHON) flow/top/keepout.py --def $(TOP)/final.def --lef $(ENGINE_BE)/doa_engine.lef | tee $(TOP)/keepout.log

$(TOP)/gds.stamp: FORCE $(TOP)/final.odb $(ENGINE_BE)/final.gds
	$(call stamp,$(TOP)/final.def $(ENGINE_BE)/doa_engine.lef $(ENGINE_BE)/final.gds flow/top/gds.py)

$(TOP)/final.gds: $(TOP)/gds.stamp
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP)/final.def -rd engine_lef=$(ENGINE_BE)/doa_engine.lef \
	  -rd engine_gds=$(ENGINE_BE)/final.gds -rd gds_file=$@ > $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }

# Top IR drop in the solver that sign-off's ir check uses
$(TOP)/ir.stamp: FORCE $(TOP)/placed.odb
	$(call stamp,$(TOP)/placed.def $(TOP)/bump_feeds.tsv flow/top/ir.tcl)

$(TOP)/ir_placed.log: $(TOP)/ir.stamp
	$(TOP_ENV) IR_STAGE=placed openroad -no_splash -exit flow/top/ir.tcl > $@ 2>&1 || { tail -5 $@; exit 1; }

floorplan-top: $(TOP)/grid.odb
place-top: $(TOP)/placed.odb
ir-top: $(TOP)/ir_placed.log
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.gds

# SLVT share of the routed levels
slvt-routed: $(ENGINE_BE)/final.v $(TOP)/final.v
	$(PYTHON) flow/checks/slvt_share.py --level doa_engine $(ENGINE_BE)/final.v 8 --level doa_top $(TOP)/final.v 1

# Channel widths between engines
channels-top: $(TOP)/floorplan.odb
	$(PYTHON) flow/checks/channels.py $(TOP)/floorplan.def $(ENGINE_BE)/doa_engine.lef

.PHONY: floorplan-top place-top ir-top route-top final-top channels-top

# Routed layout pictures for the documents
pictures: $(ENGINE_BE)/final.png $(TOP)/final.odb
	@mkdir -p $(PICTURES)
	cp $(ENGINE_BE)/final.png $(PICTURES)/engine_routed.png
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) IMAGE_STAGE=final IMAGE_RESOLUTION=0.927 IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" \
	  openroad -gui -no_splash -exit flow/top/image.tcl
	cp $(TOP)/final.png $(PICTURES)/top_routed.png

.PHONY: pictures

# IR drop maps of both levels from their sign-off runs
IR_MAPS := $(BUILD)/ir_maps

ir-maps:
	$(PYTHON) flow/checks/ir_map.py $(ENGINE_SIGNOFF) --level engine --limits signoff/doa_engine.limits.toml --out $(PICTURES)
	$(PYTHON) flow/checks/ir_map.py $(TOP_SIGNOFF) --level top --limits signoff/doa_top.limits.toml --out $(PICTURES)

# Check that the maps fail on a voltage file cut short
ir-maps-broken:
	rm -rf $(IR_MAPS)/broken
	mkdir -p $(IR_MAPS)/broken/ir $(IR_MAPS)/broken/placement
	cp $(ENGINE_SIGNOFF)/placement/survey.tsv $(IR_MAPS)/broken/placement/
	cp $(ENGINE_SIGNOFF)/ir/*.tcl $(ENGINE_SIGNOFF)/ir/*.csv $(IR_MAPS)/broken/ir/
	head -n 2000 $(ENGINE_SIGNOFF)/ir/VDD.voltage.csv | head -c -20 > $(IR_MAPS)/broken/ir/VDD.voltage.csv
	! $(PYTHON) flow/checks/ir_map.py $(IR_MAPS)/broken --level engine --limits signoff/doa_engine.limits.toml \
	  --out $(IR_MAPS)/broken > $(IR_MAPS)/broken.log 2>&1
	cat $(IR_MAPS)/broken.log
	grep -q '^FAIL .*VDD.voltage.csv' $(IR_MAPS)/broken.log

.PHONY: ir-maps ir-maps-broken

# Top scan segments in the placed netlist
scan-segments-top: $(TOP)/placed.odb
	$(PYTHON) tests/scan/top_segments.py $(TOP)/placed.def

# The same trace must fail on a copy whose last engine reaches no clamp
scan-segments-top-broken: $(TOP)/placed.odb
	$(PYTHON) tests/scan/top_segments.py $(TOP)/placed.def --cut-clamp 1 --cut-def $(TOP)/broken_clamp.def > /dev/null
	! $(PYTHON) tests/scan/top_segments.py $(TOP)/broken_clamp.def > $(TOP)/broken_clamp.log 2>&1
	tail -1 $(TOP)/broken_clamp.log
	grep -q '^top_segments: FAIL u_engine7/scan_out\[1\] reaches 0 clamp gates' $(TOP)/broken_clamp.log

.PHONY: scan-segments-top scan-segments-top-broken

# The committed feed points must be the bump map's
power-sources-check: $(TOP)/grid.odb
	cmp $(TOP)/power_sources.toml signoff/$(TOP_NAME).power.toml

.PHONY: power-sources-check

# Own gate-level simulations
include tools/sim/gatesim.mk

GATESIM_DIR := $(BUILD)/gatesim
TOP_NETLIST ?= $(BUILD)/synth/top/doa_top.v
ENGINE_SIM_FILES = $(shell $(PYTHON) -c 'import json; d=json.load(open("designs/doa_engine.json")); print(" ".join(d["files"] + [m for x in json.load(open("design.json"))["macros"] for m in x["model"]]))')
MEMORY_MODELS = $(wildcard sim/models/*.sv)

# Wake length of the product, 16 cycles as released and 64 with the wake's
# patches, which the derivative carries
SIM_WAKE = $(GATESIM_PARAMETER) WAKE_CYCLES=$(if $(VARIANT),64,16)

standby-sim: $(TOP_NETLIST)
	@mkdir -p $(GATESIM_DIR)/standby
	$(PYTHON) tests/standby/engine_state.py --design designs/doa_engine.json --out $(GATESIM_DIR)/standby/engine_state.svh
	$(PYTHON) tests/standby/gate_netlist.py $< --out $(GATESIM_DIR)/standby --bench $(ENGINE_SIM_FILES) tests/standby/wake_check.sv tests/standby/standby_bench.sv
	$(GATESIM) $(SIM_WAKE) -f $(GATESIM_DIR)/standby/files.f --top standby_bench --seed $(GATESIM_SEED) > $(GATESIM_DIR)/standby/standby.log 2>&1 || { grep -v warning $(GATESIM_DIR)/standby/standby.log | tail -40; exit 1; }
	grep -v warning $(GATESIM_DIR)/standby/standby.log | tail -8
	grep -q '^standby: PASS' $(GATESIM_DIR)/standby/standby.log

reset-sim: $(TOP_NETLIST)
	@mkdir -p $(GATESIM_DIR)/reset
	$(PYTHON) tests/standby/gate_netlist.py $< --out $(GATESIM_DIR)/reset --bench tests/reset_known/engine_unknown.sv tests/standby/wake_check.sv tests/reset_known/reset_bench.sv
	$(GATESIM) $(SIM_WAKE) -f $(GATESIM_DIR)/reset/files.f --top reset_bench --seed $(GATESIM_SEED) > $(GATESIM_DIR)/reset/reset.log 2>&1 || { tail -30 $(GATESIM_DIR)/reset/reset.log; exit 1; }
	tail -4 $(GATESIM_DIR)/reset/reset.log
	grep -q '^reset: PASS' $(GATESIM_DIR)/reset/reset.log

.PHONY: standby-sim reset-sim

# Scan shift through every chain of the routed netlists
# Depend on the netlist files alone, so that a check never starts the layout.
SCAN_SIM_DIR := $(BUILD)/gatesim_scan
ENGINE_SCAN_NETLIST ?= $(ENGINE_BE)/final.v
TOP_SCAN_NETLIST ?= $(TOP)/final.v
SCAN_BENCH = $(MEMORY_MODELS) tests/scan/scan_shifter.sv

scan-sim-engine: $(ENGINE_SCAN_NETLIST)
	$(PYTHON) tests/scan/scan_netlist.py $< --out $(SCAN_SIM_DIR)/engine --bench $(SCAN_BENCH) tests/scan/scan_bench.sv
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_SIM_DIR)/engine/doa_engine.v --out $(SCAN_SIM_DIR)/engine/scan_chains.svh
	$(GATESIM) $(GATESIM_THREADS) -f $(SCAN_SIM_DIR)/engine/files.f --top scan_bench --seed $(GATESIM_SEED) > $(SCAN_SIM_DIR)/engine/scan.log 2>&1 || { grep -v warning $(SCAN_SIM_DIR)/engine/scan.log | tail -30; exit 1; }
	grep '^scan:' $(SCAN_SIM_DIR)/engine/scan.log
	grep -q '^scan: PASS' $(SCAN_SIM_DIR)/engine/scan.log

scan-sim-top: $(TOP_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST)
	$(PYTHON) tests/scan/scan_netlist.py $(TOP_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST) --out $(SCAN_SIM_DIR)/top --bench $(SCAN_BENCH) tests/scan/top_scan_bench.sv
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_SIM_DIR)/top/doa_top.v --top doa_top --engine $(SCAN_SIM_DIR)/top/doa_engine.v --out $(SCAN_SIM_DIR)/top/scan_chains.svh
	$(GATESIM) $(GATESIM_THREADS) -f $(SCAN_SIM_DIR)/top/files.f --top top_scan_bench --seed $(GATESIM_SEED) > $(SCAN_SIM_DIR)/top/scan.log 2>&1 || { grep -v warning $(SCAN_SIM_DIR)/top/scan.log | tail -30; exit 1; }
	grep '^scan:' $(SCAN_SIM_DIR)/top/scan.log
	grep -q '^scan: PASS' $(SCAN_SIM_DIR)/top/scan.log

# Check that the shift fails on a copy with one scan input tied low
# The chains are read from the intact netlist before the cut, so only the
# simulation can see the break, and exactly the cut chain must fail.
scan-sim-engine-broken: $(ENGINE_SCAN_NETLIST)
	$(PYTHON) tests/scan/scan_netlist.py $< --out $(SCAN_SIM_DIR)/engine_broken --bench $(SCAN_BENCH) tests/scan/scan_bench.sv
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_SIM_DIR)/engine_broken/doa_engine.v --out $(SCAN_SIM_DIR)/engine_broken/scan_chains.svh \
	  --cut 1:700 --cut-netlist $(SCAN_SIM_DIR)/engine_broken/doa_engine.v
	! $(GATESIM) $(GATESIM_THREADS) -f $(SCAN_SIM_DIR)/engine_broken/files.f --top scan_bench --seed $(GATESIM_SEED) > $(SCAN_SIM_DIR)/engine_broken/scan.log 2>&1
	grep '^scan:' $(SCAN_SIM_DIR)/engine_broken/scan.log | tail -8
	grep -q '^scan: chain 1, .* FAIL$$' $(SCAN_SIM_DIR)/engine_broken/scan.log
	grep -q '^scan: FAIL, 1 of 4 chains' $(SCAN_SIM_DIR)/engine_broken/scan.log

scan-sim-top-broken: $(TOP_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST)
	$(PYTHON) tests/scan/scan_netlist.py $(TOP_SCAN_NETLIST) $(ENGINE_SCAN_NETLIST) --out $(SCAN_SIM_DIR)/top_broken --bench $(SCAN_BENCH) tests/scan/top_scan_bench.sv
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_SIM_DIR)/top_broken/doa_top.v --top doa_top --engine $(SCAN_SIM_DIR)/top_broken/doa_engine.v \
	  --out $(SCAN_SIM_DIR)/top_broken/scan_chains.svh --cut 2:250 --cut-netlist $(SCAN_SIM_DIR)/top_broken/doa_top.v
	! $(GATESIM) $(GATESIM_THREADS) -f $(SCAN_SIM_DIR)/top_broken/files.f --top top_scan_bench --seed $(GATESIM_SEED) > $(SCAN_SIM_DIR)/top_broken/scan.log 2>&1
	grep '^scan:' $(SCAN_SIM_DIR)/top_broken/scan.log | tail -8
	grep -q '^scan: chain 2, .* FAIL$$' $(SCAN_SIM_DIR)/top_broken/scan.log
	grep -q '^scan: FAIL, 1 of 4 chains' $(SCAN_SIM_DIR)/top_broken/scan.log

.PHONY: scan-sim-engine scan-sim-top scan-sim-engine-broken scan-sim-top-broken

# Whole sign-off of both levels and the project's own checks, outside CI
signoff-top: final-top
	signoff run signoff/doa_top.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF)

OWN_CHECKS = flat-timing floorplan-rules-engine floorplan-rules-broken slvt-synth slvt-routed channels-top scan-segments-top \
             scan-segments-top-broken \
             power-sources-check standby-sim reset-sim scan-sim-engine scan-sim-engine-broken scan-sim-top \
             scan-sim-top-broken ir-maps ir-maps-broken stamps-broken \
             $(if $(VARIANT),wake-bench wake-bench-broken $(DERIVATIVE_HANDOFF_CHECKS))

# The derivative's hand-off, but for its manifests, which make handoff writes
# with the run's name: its power intent against the routed top, timing,
# budgets and layout read back, and every damaged copy failing
DERIVATIVE_HANDOFF_CHECKS := handoff-upf+handoff-upf-other+handoff-timing+handoff-budgets+handoff-layout+handoff-broken

# The four-state simulations take the routed top netlist here. With
# EARLIER_RUN set to an earlier run's project root, the engine's whole
# sign-off is taken from that run where every input it read is unchanged.
EARLIER_RUN ?=
ENGINE_SIGNOFF_STEP = $(if $(EARLIER_RUN),engine-signoff-earlier,signoff-engine)

signoff: route-engine
	CHECK_LOGS=$(BUILD)/ci TOP_NETLIST=$(TOP)/final.v bash tests/ci_checks.sh $(ENGINE_SIGNOFF_STEP) final-top signoff-top \
	  $(OWN_CHECKS) signoff-inputs-broken

# Take the engine's sign-off from an earlier run with the same inputs
# The top's sign-off takes a block's GDS only as the block's own run judged
# it, and the GDS writer stamps the date, so the earlier run's GDS, equal to
# the rebuilt one apart from its dates, takes its place.
engine-signoff-earlier: route-engine
	$(PYTHON) flow/checks/signoff_inputs.py --report $(EARLIER_RUN)/$(ENGINE_SIGNOFF)/report.json --earlier $(EARLIER_RUN) \
	  > $(BUILD)/signoff_inputs.log || { grep -v '^same' $(BUILD)/signoff_inputs.log; exit 1; }
	grep -v '^same' $(BUILD)/signoff_inputs.log
	rm -rf $(ENGINE_SIGNOFF)
	mkdir -p $(dir $(ENGINE_SIGNOFF))
	cp -a $(EARLIER_RUN)/$(ENGINE_SIGNOFF) $(ENGINE_SIGNOFF)
	cp $(EARLIER_RUN)/$(ENGINE_BE)/final.gds $(ENGINE_BE)/final.gds
	@echo "engine sign-off and GDS taken from $(EARLIER_RUN)"

# Check that the comparison fails on a report with one input changed
signoff-inputs-broken: $(ENGINE_SIGNOFF)/report.json
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"]["rtl/engine/doa_magnitude.sv"] = "0" * 64; json.dump(report, open(sys.argv[2], "w"))' \
	  $< $(BUILD)/signoff_inputs_broken.json
	! $(PYTHON) flow/checks/signoff_inputs.py --report $(BUILD)/signoff_inputs_broken.json > $(BUILD)/signoff_inputs_broken.log
	grep -v '^same' $(BUILD)/signoff_inputs_broken.log
	grep -q '^FAIL rtl/engine/doa_magnitude.sv: differs' $(BUILD)/signoff_inputs_broken.log

# Release run: the same with sign-off's release bars, under which nothing may be open
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Own checks again beside standing sign-off runs
# After a change to the project's own checks alone, each level's sign-off
# run stands only where every input that it read equals the checkout; the
# comparison stops the step otherwise. Every own check then runs again.
# A stage that runs again writes a GDS whose library and cell dates are new;
# EARLIER_ROOT names a folder that holds the earlier run's GDS files at the
# same paths (build/...), so that those are compared without their dates.
# RECHECK_REPORTS names the folder of the earlier run's sign-off reports, one
# folder a level as sign-off wrote them (doa_engine/report.json and so on),
# where they are not this build's own; RECHECK_LEVELS names the levels to
# compare. A folder that is absent stops the step with a line that says so,
# because the runs cannot then stand, and the levels must be signed off again.
# The own checks that read a sign-off run read the earlier run's.
EARLIER_ROOT ?=
RECHECK_EARLIER = $(if $(EARLIER_ROOT),--earlier $(EARLIER_ROOT))
RECHECK_REPORTS ?= $(BUILD)/signoff
RECHECK_LEVELS ?= $(ENGINE_NAME) $(TOP_NAME)

recheck: route-engine final-top
	@test -d $(RECHECK_REPORTS) || { echo "recheck: FAIL, the earlier run's report folder $(RECHECK_REPORTS) is absent"; exit 1; }
	for level in $(RECHECK_LEVELS); do \
	  $(PYTHON) flow/checks/signoff_inputs.py --report $(RECHECK_REPORTS)/$$level/report.json $(RECHECK_EARLIER) \
	    > $(BUILD)/recheck_$$level.log 2>&1 || { grep -v '^same' $(BUILD)/recheck_$$level.log; exit 1; }; \
	  grep -v '^same' $(BUILD)/recheck_$$level.log; \
	done
	CHECK_LOGS=$(BUILD)/ci TOP_NETLIST=$(TOP)/final.v \
	  MAKEFLAGS="$$MAKEFLAGS ENGINE_SIGNOFF=$(RECHECK_REPORTS)/$(ENGINE_NAME) TOP_SIGNOFF=$(RECHECK_REPORTS)/$(TOP_NAME)" \
	  bash tests/ci_checks.sh $(OWN_CHECKS) signoff-inputs-broken

.PHONY: signoff-top signoff release recheck engine-signoff-earlier signoff-inputs-broken

# Flat timing of the top with every engine's own netlist and parasitics
flat-timing: $(TOP)/final.odb $(ENGINE_BE)/final.odb
	TOP_DIR=$(TOP) ENGINE_DIR=$(ENGINE_BE) CORNER=ss REPORT=$(TOP)/flat_timing.ss.rpt $(LAYOUT) flow/checks/flat_timing.tcl
	TOP_DIR=$(TOP) ENGINE_DIR=$(ENGINE_BE) CORNER=ff REPORT=$(TOP)/flat_timing.ff.rpt $(LAYOUT) flow/checks/flat_timing.tcl

.PHONY: flat-timing

include eco/eco.mk
include eco/wake/wake.mk

# Hand-off views of both levels
# The views are taken from the routed databases and the sign-off runs as they
# stand, and never start the layout, so run route-engine, final-top and both
# sign-off runs first. Name the run with HANDOFF_RUN, for the manifests.
# VARIANT selects the product, whose layout and sign-off folders the
# variables at the top of this file name. REVISION=eco1 hands off the ECO
# revision of the design of the specification instead, from the ECO's
# routed databases and sign-off runs (make eco, signoff-engine-eco and
# signoff-top-eco), into a folder of its own.
REVISION ?=
ifeq ($(REVISION),)
HANDOFF := $(BUILD)/handoff
ROUTED_ENGINE := $(ENGINE_BE)
ROUTED_TOP := $(TOP)
ENGINE_SIGNOFF_RUN := $(ENGINE_SIGNOFF)
TOP_SIGNOFF_RUN := $(TOP_SIGNOFF)
ENGINE_LEVEL := $(ENGINE_NAME)
TOP_LEVEL := $(TOP_NAME)
HANDOFF_PRODUCT := $(if $(VARIANT),derivative $(VARIANT),design of the specification)
else ifeq ($(REVISION)$(VARIANT),eco1)
HANDOFF := $(BUILD)/handoff-eco1
ROUTED_ENGINE := $(ECO_ENGINE)
ROUTED_TOP := $(ECO_TOP)
ENGINE_SIGNOFF_RUN := $(ECO_ENGINE_SIGNOFF)
TOP_SIGNOFF_RUN := $(ECO_TOP_SIGNOFF)
ENGINE_LEVEL := doa_engine-eco1
TOP_LEVEL := doa_top-eco1
HANDOFF_PRODUCT := design of the specification, ECO revision eco1
ENGINE_REVISION := --revision eco1 $(ECO_PATCHES) --frozen $(ENGINE_BE)/final.odb
TOP_REVISION := --revision eco1 $(ECO_PATCHES) --frozen $(TOP)/final.odb
else
$(error REVISION is empty for the frozen design, or eco1, which only the design of the specification has)
endif

# The ECO keeps the frozen grid and bumps, so every revision hands off the
# frozen top's bump map.
BUMP_MAP := $(TOP)/bumps.tsv

# Each product's top power intent names the clamp enables as its own
# synthesis builds them: the design of the specification and its ECO keep
# release 1.1's netlist and its nets, and the derivative keeps the enable of
# each clamp as the net u_clampN.open. UPF_ENABLES are the enables of engines
# 0 to 3, for the damaged copies below.
TOP_UPF := power/doa_top$(PRODUCT).upf
ifeq ($(VARIANT),)
UPF_ENABLES := _03377_ _03235_ _03088_ _02941_
else
UPF_ENABLES := u_clamp0.open u_clamp1.open u_clamp2.open u_clamp3.open
endif

HANDOFF_ENGINE := $(HANDOFF)/doa_engine
HANDOFF_TOP := $(HANDOFF)/doa_top
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift standby
HANDOFF_RUN ?=
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
STA = sta -no_splash -exit
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
mode_of = $(word 1,$(subst ., ,$(1)))
corner_of = $(word 2,$(subst ., ,$(1)))
mode_corners = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

# Check the layout's stamps against the checkout
# make -n prints the stamp command of every stage of both levels as it would
# run now. Each stamp must list the same inputs, the committed ones as checked
# out and the built ones as the next stage read them, or the hand-off stops.
CHECK_STAMPS = $(MAKE) --no-print-directory -n $(ROUTED_TOP)/final.gds > $(HANDOFF_CHECKS)/stamps.plan \
  && $(PYTHON) flow/handoff/check_stamps.py $(HANDOFF_CHECKS)/stamps.plan --build $(BUILD) --record $(HANDOFF_CHECKS)/stamps.tsv

handoff-stamps:
	@mkdir -p $(HANDOFF_CHECKS)
	$(CHECK_STAMPS)

# Check that a flag held by the database alone restamps the next stage
# A copy of the engine's placed database is written twice by the same script,
# the second time with one cell marked dont_touch, which its DEF does not
# hold. The clock tree stage's stamp, as the rule above writes it, must differ.
STAMPS_BROKEN := $(BUILD)/stamps_broken
STAMP_CTS = $(MAKE) --no-print-directory -o $(STAMPS_BROKEN)/engine/placed.odb BUILD=$(STAMPS_BROKEN) \
  $(STAMPS_BROKEN)/engine_be/cts.stamp

stamps-broken: $(ENGINE)/placed.odb
	rm -rf $(STAMPS_BROKEN)
	mkdir -p $(STAMPS_BROKEN)/engine
	cp $(ENGINE)/placed.odb $(STAMPS_BROKEN)/engine/
	DATABASE=$(STAMPS_BROKEN)/engine/placed.odb CHANGE=none $(LAYOUT) tests/stamps/database_flag.tcl
	cp $(STAMPS_BROKEN)/engine/placed.def $(STAMPS_BROKEN)/placed.before.def
	$(STAMP_CTS)
	cp $(STAMPS_BROKEN)/engine_be/cts.stamp $(STAMPS_BROKEN)/cts.before.stamp
	DATABASE=$(STAMPS_BROKEN)/engine/placed.odb CHANGE=dont_touch $(LAYOUT) tests/stamps/database_flag.tcl
	cmp -s $(STAMPS_BROKEN)/placed.before.def $(STAMPS_BROKEN)/engine/placed.def \
	  && echo "stamps-broken: the DEF is unchanged" || echo "stamps-broken: the DEF changed too"
	$(STAMP_CTS)
	@if cmp -s $(STAMPS_BROKEN)/cts.before.stamp $(STAMPS_BROKEN)/engine_be/cts.stamp; then \
	  echo "stamps-broken: FAIL, the clock tree stamp is unchanged after a dont_touch change in placed.odb"; exit 1; fi
	@diff $(STAMPS_BROKEN)/cts.before.stamp $(STAMPS_BROKEN)/engine_be/cts.stamp | grep '^[<>]' || true
	@echo "stamps-broken: PASS, the clock tree stamp follows the flag"

.PHONY: stamps-broken

# Check that the layout and sign-off have run
handoff-inputs: handoff-stamps
	@for file in $(ROUTED_ENGINE)/final.odb $(ROUTED_ENGINE)/final.def $(ROUTED_ENGINE)/final.gds $(ROUTED_ENGINE)/doa_engine.lef \
	  $(addprefix $(ROUTED_ENGINE)/doa_engine_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	  $(ROUTED_TOP)/final.odb $(ROUTED_TOP)/final.def $(ROUTED_TOP)/final.gds $(BUMP_MAP) \
	  $(ENGINE_SIGNOFF_RUN)/report.json $(TOP_SIGNOFF_RUN)/report.json; do \
	  test -s $$file || { echo "handoff: $$file is missing, so the layout or sign-off has not run"; exit 1; }; \
	done
	@echo "handoff: routed databases and sign-off reports found"

# Netlists and parasitics from the hand-off DEF
# The router's own extraction gives net capacitances up to three times
# OpenROAD's, which sign-off times with, so both levels are extracted in
# OpenROAD. The kit has one set of rules, so the corners share one extraction.
$(HANDOFF_ENGINE)/doa_engine.v: $(ROUTED_ENGINE)/final.def flow/handoff/export.tcl flow/common/platform.tcl | handoff-inputs
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $(@D)/doa_engine.def
	DESIGN=doa_engine HANDOFF_DIR=$(@D) $(OPENROAD) flow/handoff/export.tcl > $(HANDOFF_LOGS)/export_doa_engine.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/export_doa_engine.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do cp $(@D)/doa_engine.spef $(@D)/doa_engine.$$corner.spef; done
	rm $(@D)/doa_engine.spef

$(HANDOFF_TOP)/doa_top.v: $(ROUTED_TOP)/final.def flow/handoff/export.tcl flow/common/platform.tcl | handoff-inputs
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $(@D)/doa_top.def
	DESIGN=doa_top HANDOFF_DIR=$(@D) ENGINE_LEF=$(ROUTED_ENGINE)/doa_engine.lef $(OPENROAD) flow/handoff/export.tcl \
	  > $(HANDOFF_LOGS)/export_doa_top.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/export_doa_top.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do cp $(@D)/doa_top.spef $(@D)/doa_top.$$corner.spef; done
	rm $(@D)/doa_top.spef

# Engine database, layout and timing views as the flow wrote them
handoff-engine-copies: $(HANDOFF_ENGINE)/doa_engine.v
	cp $(ROUTED_ENGINE)/final.odb $(HANDOFF_ENGINE)/doa_engine.odb
	cp $(ROUTED_ENGINE)/final.gds $(HANDOFF_ENGINE)/doa_engine.gds
	cp $(ROUTED_ENGINE)/doa_engine.lef $(HANDOFF_ENGINE)/doa_engine.lef
	for corner in $(HANDOFF_CORNERS); do cp $(ROUTED_ENGINE)/doa_engine_$$corner.lib $(HANDOFF_ENGINE)/; done
	cp power/doa_engine.upf $(HANDOFF_ENGINE)/

# Top database, layout, power intent, bumps and IR maps
handoff-top-copies: $(HANDOFF_TOP)/doa_top.v
	cp $(ROUTED_TOP)/final.odb $(HANDOFF_TOP)/doa_top.odb
	cp $(ROUTED_TOP)/final.gds $(HANDOFF_TOP)/doa_top.gds
	rm -f $(HANDOFF_TOP)/doa_engine.upf
	cp $(TOP_UPF) $(HANDOFF_TOP)/doa_top.upf
	cp $(BUMP_MAP) $(HANDOFF_TOP)/doa_top.bumps.tsv
	rm -rf $(HANDOFF_TOP)/ir
	$(PYTHON) flow/checks/ir_map.py $(ENGINE_SIGNOFF_RUN) --level engine --limits signoff/doa_engine.limits.toml \
	  --out $(HANDOFF_TOP)/ir --summary $(HANDOFF_TOP)/ir/loads.txt
	$(PYTHON) flow/checks/ir_map.py $(TOP_SIGNOFF_RUN) --level top --limits signoff/doa_top.limits.toml \
	  --out $(HANDOFF_TOP)/ir --summary $(HANDOFF_TOP)/ir/loads.txt --append

.PHONY: handoff-inputs handoff-engine-copies handoff-top-copies

# Kit sequential views for the timing sessions
# Sign-off times through every clock gate, whatever its enable, so the
# sessions read copies whose gates pass every edge.
GATE_VIEWS := $(HANDOFF_CHECKS)/liberty
KIT_SEQUENTIAL = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(GATE_VIEWS)/done: flow/handoff/clock_gate_views.py
	$(PYTHON) flow/handoff/clock_gate_views.py $(KIT_SEQUENTIAL) --out $(@D)
	touch $@

# Stand-alone constraints, one file a mode and corner
$(HANDOFF_ENGINE)/doa_engine.%.sdc: $(HANDOFF_ENGINE)/doa_engine.v flow/handoff/constraints.tcl flow/handoff/kit_views.tcl \
                                   $(GATE_VIEWS)/done $(wildcard constraints/doa_engine.*.sdc)
	GATE_VIEWS=$(GATE_VIEWS) DESIGN=doa_engine MODE=$(call mode_of,$*) CORNER=$(call upper,$(call corner_of,$*)) HANDOFF_DIR=$(@D) \
	  $(OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/sdc_doa_engine.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_doa_engine.$*.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/sdc_doa_engine.$*.log

$(HANDOFF_TOP)/doa_top.%.sdc: $(HANDOFF_TOP)/doa_top.v flow/handoff/constraints.tcl flow/handoff/kit_views.tcl \
                             $(GATE_VIEWS)/done $(wildcard constraints/doa_top.*.sdc) | handoff-engine-copies
	GATE_VIEWS=$(GATE_VIEWS) DESIGN=doa_top MODE=$(call mode_of,$*) CORNER=$(call upper,$(call corner_of,$*)) HANDOFF_DIR=$(@D) \
	  ENGINE_VIEWS=$(HANDOFF_ENGINE) $(OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/sdc_doa_top.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_doa_top.$*.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/sdc_doa_top.$*.log

# Top abstract and timing views
$(HANDOFF_TOP)/doa_top.lef: $(HANDOFF_TOP)/doa_top.v flow/handoff/abstract.tcl flow/handoff/bump_pins.py | handoff-top-copies
	@mkdir -p $(HANDOFF_CHECKS)
	DATABASE=$(HANDOFF_TOP)/doa_top.odb LEF=$(HANDOFF_CHECKS)/doa_top.abstract.lef $(LAYOUT) -log $(HANDOFF_LOGS)/abstract.log \
	  flow/handoff/abstract.tcl > /dev/null
	$(PYTHON) flow/handoff/bump_pins.py --abstract $(HANDOFF_CHECKS)/doa_top.abstract.lef --def $(HANDOFF_TOP)/doa_top.def \
	  --bumps $(HANDOFF_TOP)/doa_top.bumps.tsv --out $@

# The top's Liberty views (doa_top_ss.lib and so on) hold the port budgets
# alone, so that the chip closes against the budgets and not against this
# layout. The layout models beside them hold the routed layout's own timing,
# and give the budget views their pin loads and output slews.
LAYOUT_MODELS := $(addprefix $(HANDOFF_TOP)/doa_top_layout_,$(addsuffix .lib,$(HANDOFF_CORNERS)))
BUDGET_VIEWS := $(addprefix $(HANDOFF_TOP)/doa_top_,$(addsuffix .lib,$(HANDOFF_CORNERS)))
SHIFT_BUDGET_VIEWS := $(addprefix $(HANDOFF_TOP)/doa_top_shift_,$(addsuffix .lib,$(HANDOFF_CORNERS)))

$(LAYOUT_MODELS): $(HANDOFF_TOP)/doa_top_layout_%.lib: $(HANDOFF_TOP)/doa_top.func.%.sdc flow/handoff/liberty.tcl | handoff-top-copies
	@mkdir -p $(HANDOFF_CHECKS)
	GATE_VIEWS=$(GATE_VIEWS) DATABASE=$(HANDOFF_TOP)/doa_top.odb CORNER=$(call upper,$*) HANDOFF_DIR=$(HANDOFF_TOP) ENGINE_VIEWS=$(HANDOFF_ENGINE) \
	  SCRATCH=$(HANDOFF_CHECKS) $(LAYOUT) -log $(HANDOFF_LOGS)/liberty_$*.log flow/handoff/liberty.tcl > /dev/null
	@tail -1 $(HANDOFF_LOGS)/liberty_$*.log

$(BUDGET_VIEWS): $(HANDOFF_TOP)/doa_top_%.lib: $(HANDOFF_TOP)/doa_top.func.%.sdc $(HANDOFF_TOP)/doa_top_layout_%.lib \
                 $(HANDOFF_TOP)/doa_top.v flow/handoff/budget_liberty.py flow/handoff/budget_wrapper.py
	$(PYTHON) flow/handoff/budget_liberty.py --sdc $< --netlist $(HANDOFF_TOP)/doa_top.v --layout $(word 2,$^) --out $@

# Scan shift has budget views of its own, at the 10 ns clock, for the chip's
# shift mode. A view holds one set of arcs, so the modes cannot share a file.
$(SHIFT_BUDGET_VIEWS): $(HANDOFF_TOP)/doa_top_shift_%.lib: $(HANDOFF_TOP)/doa_top.shift.%.sdc $(HANDOFF_TOP)/doa_top_layout_%.lib \
                       $(HANDOFF_TOP)/doa_top.v flow/handoff/budget_liberty.py flow/handoff/budget_wrapper.py
	$(PYTHON) flow/handoff/budget_liberty.py --sdc $< --netlist $(HANDOFF_TOP)/doa_top.v --layout $(word 2,$^) --out $@

handoff-views: handoff-engine-copies handoff-top-copies \
               $(foreach run,$(mode_corners),$(HANDOFF_ENGINE)/doa_engine.$(run).sdc $(HANDOFF_TOP)/doa_top.$(run).sdc) \
               $(HANDOFF_TOP)/doa_top.lef $(LAYOUT_MODELS) $(BUDGET_VIEWS) $(SHIFT_BUDGET_VIEWS)

# Resolve the power intent in the hand-off netlists
# Each level's UPF is read against its netlist for the logic names and
# against its netlist with supplies, where every supply port, net and pin
# that it names must exist and sit on the named net.
UPF_CHECKS := $(HANDOFF_CHECKS)/upf

$(UPF_CHECKS)/doa_engine.%.log: $(HANDOFF_ENGINE)/doa_engine.v power/check_upf.tcl power/doa_engine.upf | handoff-engine-copies
	@mkdir -p $(@D)
	DESIGN=doa_engine NETLIST=$(HANDOFF_ENGINE)/doa_engine$(if $(filter physical,$*),.physical).v SUPPLIES=$(if $(filter physical,$*),1,0) UPF=$(HANDOFF_ENGINE)/doa_engine.upf \
	  $(OPENROAD) power/check_upf.tcl > $@.new 2>&1 || { grep -i 'upf' $@.new; exit 1; }
	@mv $@.new $@
	@grep -i 'upf' $@

$(UPF_CHECKS)/doa_top.%.log: $(HANDOFF_TOP)/doa_top.v power/check_upf.tcl $(TOP_UPF) | handoff-engine-copies handoff-top-copies
	@mkdir -p $(@D)
	DESIGN=doa_top NETLIST=$(HANDOFF_TOP)/doa_top$(if $(filter physical,$*),.physical).v SUPPLIES=$(if $(filter physical,$*),1,0) UPF=$(HANDOFF_TOP)/doa_top.upf \
	  ENGINE_LEF=$(HANDOFF_ENGINE)/doa_engine.lef $(OPENROAD) power/check_upf.tcl > $@.new 2>&1 || { grep -i 'upf' $@.new; exit 1; }
	@mv $@.new $@
	@grep -i 'upf' $@

handoff-upf: $(foreach level,doa_engine doa_top,$(UPF_CHECKS)/$(level).logical.log $(UPF_CHECKS)/$(level).physical.log)

# Read the timing views back
# Each level is timed from its hand-off netlist, parasitics and constraints
# alone, with the kit's Liberty (and, at the top, the engine's hand-off
# views), and must give sign-off's setup and hold slacks within 1 ps.
$(HANDOFF_CHECKS)/doa_engine.%.tsv: $(HANDOFF_ENGINE)/doa_engine.%.sdc flow/handoff/timing.tcl flow/handoff/slacks.tcl
	@mkdir -p $(@D)
	GATE_VIEWS=$(GATE_VIEWS) DESIGN=doa_engine MODE=$(call mode_of,$*) CORNER=$(call upper,$(call corner_of,$*)) HANDOFF_DIR=$(HANDOFF_ENGINE) \
	  RESULT=$@ $(STA) flow/handoff/timing.tcl > $(HANDOFF_LOGS)/timing_doa_engine.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/timing_doa_engine.$*.log; exit 1; }

$(HANDOFF_CHECKS)/doa_top.%.tsv: $(HANDOFF_TOP)/doa_top.%.sdc flow/handoff/timing.tcl flow/handoff/slacks.tcl
	@mkdir -p $(@D)
	GATE_VIEWS=$(GATE_VIEWS) DESIGN=doa_top MODE=$(call mode_of,$*) CORNER=$(call upper,$(call corner_of,$*)) HANDOFF_DIR=$(HANDOFF_TOP) \
	  ENGINE_VIEWS=$(HANDOFF_ENGINE) RESULT=$@ $(STA) flow/handoff/timing.tcl > $(HANDOFF_LOGS)/timing_doa_top.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/timing_doa_top.$*.log; exit 1; }

ENGINE_READBACK = $(foreach run,$(mode_corners),$(HANDOFF_CHECKS)/doa_engine.$(run).tsv)
TOP_READBACK = $(foreach run,$(mode_corners),$(HANDOFF_CHECKS)/doa_top.$(run).tsv)

handoff-timing: $(ENGINE_READBACK) $(TOP_READBACK)
	$(PYTHON) flow/handoff/compare_slack.py $(ENGINE_READBACK) --level $(ENGINE_LEVEL) \
	  --report $(ENGINE_SIGNOFF_RUN)/report.json --modes $(HANDOFF_MODES) --corners $(call upper,$(HANDOFF_CORNERS))
	$(PYTHON) flow/handoff/compare_slack.py $(TOP_READBACK) --level $(TOP_LEVEL) \
	  --report $(TOP_SIGNOFF_RUN)/report.json --modes $(HANDOFF_MODES) --corners $(call upper,$(HANDOFF_CORNERS))

# Time the top's Liberty views at the port budgets
# A chip that gives the block exactly its budgets must see every port's
# slack at zero with the budget view, and no negative slack with the layout
# model, which shows that the layout honours the budget view. Each mode with
# budget views (func and shift) gets its own wrapper.
BUDGET_MODES := func shift
budget_view = $(HANDOFF_TOP)/doa_top_$(if $(filter shift,$(1)),shift_)$(2).lib

.SECONDEXPANSION:
$(HANDOFF_CHECKS)/budget.%.sdc: $(HANDOFF_TOP)/doa_top.$$(call mode_of,$$*).$$(call corner_of,$$*).sdc $(HANDOFF_TOP)/doa_top.v \
                                flow/handoff/budget_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/budget_wrapper.py --netlist $(HANDOFF_TOP)/doa_top.v --sdc $< --out $(HANDOFF_CHECKS)/budget.$*

$(HANDOFF_CHECKS)/budget_view.%.tsv: $$(call budget_view,$$(call mode_of,$$*),$$(call corner_of,$$*)) $(HANDOFF_CHECKS)/budget.%.sdc \
                                     flow/handoff/budget_view_timing.tcl
	CORNER=$(call upper,$(call corner_of,$*)) LIBERTY=$< WRAPPER=$(HANDOFF_CHECKS)/budget.$* SCRATCH=$(HANDOFF_CHECKS) RESULT=$@ \
	  $(STA) flow/handoff/budget_view_timing.tcl > $(HANDOFF_LOGS)/budget_view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/budget_view_$*.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/budget_view_$*.log

$(HANDOFF_CHECKS)/budget.%.tsv: $(HANDOFF_TOP)/doa_top_layout_$$(call corner_of,$$*).lib $(HANDOFF_CHECKS)/budget.%.sdc flow/handoff/budget_timing.tcl
	MODE=$(call mode_of,$*) CORNER=$(call upper,$(call corner_of,$*)) LIBERTY=$< WRAPPER=$(HANDOFF_CHECKS)/budget.$* RESULT=$@ \
	  $(STA) flow/handoff/budget_timing.tcl > $(HANDOFF_LOGS)/budget_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/budget_$*.log; exit 1; }
	cat $@

budget_runs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(1).$(2).$(corner).$(3))

handoff-budgets: $(foreach mode,$(BUDGET_MODES),$(call budget_runs,budget,$(mode),sdc) \
                   $(call budget_runs,budget_view,$(mode),tsv) $(call budget_runs,budget,$(mode),tsv))
	$(foreach mode,$(BUDGET_MODES),$(PYTHON) flow/handoff/check_budget_view.py \
	  $(foreach corner,$(HANDOFF_CORNERS),--run $(HANDOFF_CHECKS)/budget_view.$(mode).$(corner).tsv $(HANDOFF_TOP)/doa_top.$(mode).$(corner).sdc) &&) true
	$(foreach mode,$(BUDGET_MODES),$(PYTHON) flow/handoff/compare_slack.py $(call budget_runs,budget,$(mode),tsv) --level $(TOP_LEVEL) \
	  --report $(TOP_SIGNOFF_RUN)/report.json --modes $(mode) --corners $(call upper,$(HANDOFF_CORNERS)) --at-least 0 &&) true

# Read the databases, physical netlists and abstracts back
handoff-layout: handoff-views
	DESIGN=doa_engine HANDOFF_DIR=$(HANDOFF_ENGINE) $(LAYOUT) flow/handoff/database.tcl | grep 'doa_engine'
	DESIGN=doa_top HANDOFF_DIR=$(HANDOFF_TOP) $(LAYOUT) flow/handoff/database.tcl | grep 'doa_top'
	DESIGN=doa_engine HANDOFF_DIR=$(HANDOFF_ENGINE) $(OPENROAD) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/netlist_doa_engine.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/netlist_doa_engine.log; exit 1; }
	grep 'doa_engine netlist' $(HANDOFF_LOGS)/netlist_doa_engine.log
	DESIGN=doa_top HANDOFF_DIR=$(HANDOFF_TOP) ENGINE_LEF=$(HANDOFF_ENGINE)/doa_engine.lef $(OPENROAD) flow/handoff/netlist.tcl \
	  > $(HANDOFF_LOGS)/netlist_doa_top.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/netlist_doa_top.log; exit 1; }
	grep 'doa_top netlist' $(HANDOFF_LOGS)/netlist_doa_top.log
	$(PYTHON_EXE) flow/handoff/check_abstract.py --lef $(HANDOFF_ENGINE)/doa_engine.lef --gds $(HANDOFF_ENGINE)/doa_engine.gds \
	  --cell doa_engine --def $(HANDOFF_ENGINE)/doa_engine.def
	$(PYTHON_EXE) flow/handoff/check_abstract.py --lef $(HANDOFF_TOP)/doa_top.lef --gds $(HANDOFF_TOP)/doa_top.gds \
	  --cell doa_top --def $(HANDOFF_TOP)/doa_top.def

# Manifests, written last
# The run's name is checked first, so that a run without one stops at once.
handoff-run-name:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, as in make handoff HANDOFF_RUN=018"; exit 1; }

# The stamps are checked again just before, so that the manifests name the
# commit whose inputs built the layout.
handoff: handoff-run-name handoff-stamps handoff-views handoff-upf handoff-timing handoff-budgets handoff-layout
	$(CHECK_STAMPS)
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF_ENGINE) --run $(HANDOFF_RUN) --product '$(HANDOFF_PRODUCT)' \
	  --signoff $(ENGINE_LEVEL) $(ENGINE_SIGNOFF_RUN) --stamps $(HANDOFF_CHECKS)/stamps.tsv $(ENGINE_REVISION)
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF_TOP) --run $(HANDOFF_RUN) --product '$(HANDOFF_PRODUCT)' \
	  --signoff $(TOP_LEVEL) $(TOP_SIGNOFF_RUN) --stamps $(HANDOFF_CHECKS)/stamps.tsv $(TOP_REVISION)

.PHONY: handoff handoff-run-name handoff-stamps handoff-views handoff-upf handoff-timing handoff-budgets handoff-layout

# Check that the read-backs fail on damaged copies
# Each check reads one damaged copy beside intact views and must fail on it:
# the engine's functional constraints with 12 ps more setup uncertainty, its
# abstract with a moved pin and with a wider outline, the top's abstract with
# a bump shape moved onto the other rail, the engine's DEF with a wider die,
# its physical netlist without one filler, the top's slow layout model with a
# setup 300 ps later on one input, its slow budget views of both modes with a
# setup 50 ps later on one input, its UPF naming a clamp pin that synthesis
# removed, naming another engine's clamp enable and naming the enable register
# ahead of the clamp enable, and a copy of the build folder whose stamps
# differ from the checkout.
HANDOFF_BROKEN := $(HANDOFF)/broken
BROKEN_ENGINE := $(HANDOFF_BROKEN)/doa_engine
STAMP_BUILD := $(HANDOFF_BROKEN)/build

# The stamp cases copy the stages of the revision's chain. For the ECO, the
# changed committed input is one of the ECO's own stages, and the changed
# built file is one of the frozen stages that it reads. A stage is copied as
# links to its files, never as a link to its folder, because a build folder
# may hold its stages as links and the damaged stamps must stay in the copy.
ifeq ($(REVISION),)
STAMPED_STAGES := synth engine engine_be top
BROKEN_STAMP := engine_be/route.stamp
BROKEN_STAMP_INPUT := flow/engine/route.tcl
else ifeq ($(REVISION),eco1)
STAMPED_STAGES := synth engine engine_be top eco1 eco1/synth eco1/engine_be eco1/top
BROKEN_STAMP := eco1/engine_be/eco.stamp
BROKEN_STAMP_INPUT := flow/eco/engine.tcl
endif

handoff-broken: handoff-views $(foreach mode,$(BUDGET_MODES),$(HANDOFF_CHECKS)/budget.$(mode).ss.sdc \
                  $(HANDOFF_CHECKS)/budget.$(mode).ss.tsv $(HANDOFF_CHECKS)/budget_view.$(mode).ss.tsv)
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(BROKEN_ENGINE)
	for view in doa_engine.v doa_engine.ss.spef doa_engine.odb doa_engine.def; do \
	  ln -s $(abspath $(HANDOFF_ENGINE))/$$view $(BROKEN_ENGINE)/; done
	@echo "handoff-broken: constraints"
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_ENGINE)/doa_engine.func.ss.sdc $(BROKEN_ENGINE)/doa_engine.func.ss.sdc \
	  --setup-uncertainty 40
	GATE_VIEWS=$(GATE_VIEWS) DESIGN=doa_engine MODE=func CORNER=SS HANDOFF_DIR=$(BROKEN_ENGINE) RESULT=$(HANDOFF_BROKEN)/doa_engine.func.ss.tsv \
	  $(STA) flow/handoff/timing.tcl > $(HANDOFF_BROKEN)/timing.log 2>&1 || { tail -20 $(HANDOFF_BROKEN)/timing.log; exit 1; }
	! $(PYTHON) flow/handoff/compare_slack.py $(HANDOFF_BROKEN)/doa_engine.func.ss.tsv --level $(ENGINE_LEVEL) \
	  --report $(ENGINE_SIGNOFF_RUN)/report.json --modes func --corners SS > $(HANDOFF_BROKEN)/timing.compare.log
	cat $(HANDOFF_BROKEN)/timing.compare.log
	grep -q '^setup/func/SS .* FAIL$$' $(HANDOFF_BROKEN)/timing.compare.log
	@echo "handoff-broken: abstract"
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_ENGINE)/doa_engine.lef $(HANDOFF_BROKEN)/moved_pin.lef --move-pin 'load_data[0]'
	! $(PYTHON_EXE) flow/handoff/check_abstract.py --lef $(HANDOFF_BROKEN)/moved_pin.lef --gds $(HANDOFF_ENGINE)/doa_engine.gds \
	  --cell doa_engine > $(HANDOFF_BROKEN)/moved_pin.log
	tail -2 $(HANDOFF_BROKEN)/moved_pin.log
	grep -q '^FAIL load_data\[0\]: M5 .* has no matching shape' $(HANDOFF_BROKEN)/moved_pin.log
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_ENGINE)/doa_engine.lef $(HANDOFF_BROKEN)/wide.lef --widen 0.054
	! $(PYTHON_EXE) flow/handoff/check_abstract.py --lef $(HANDOFF_BROKEN)/wide.lef --gds $(HANDOFF_ENGINE)/doa_engine.gds \
	  --cell doa_engine > $(HANDOFF_BROKEN)/wide.log
	tail -2 $(HANDOFF_BROKEN)/wide.log
	grep -q '^FAIL outline:' $(HANDOFF_BROKEN)/wide.log
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_TOP)/doa_top.lef $(HANDOFF_BROKEN)/bump.lef --shift-bump VDD_AE 2.7
	! $(PYTHON_EXE) flow/handoff/check_abstract.py --lef $(HANDOFF_BROKEN)/bump.lef --gds $(HANDOFF_TOP)/doa_top.gds \
	  --cell doa_top --def $(HANDOFF_TOP)/doa_top.def > $(HANDOFF_BROKEN)/bump.log
	tail -2 $(HANDOFF_BROKEN)/bump.log
	grep -q '^FAIL VDD_AE: M9 .* lies off the straps of VDD_AE' $(HANDOFF_BROKEN)/bump.log
	@echo "handoff-broken: database"
	rm $(BROKEN_ENGINE)/doa_engine.def
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_ENGINE)/doa_engine.def $(BROKEN_ENGINE)/doa_engine.def --widen-die 1000
	! DESIGN=doa_engine HANDOFF_DIR=$(BROKEN_ENGINE) $(LAYOUT) flow/handoff/database.tcl > $(HANDOFF_BROKEN)/database.log 2>&1
	grep doa_engine $(HANDOFF_BROKEN)/database.log | tail -2
	grep -q '^doa_engine DIEAREA .* FAIL$$' $(HANDOFF_BROKEN)/database.log
	@echo "handoff-broken: physical netlist"
	rm $(BROKEN_ENGINE)/doa_engine.def
	ln -s $(abspath $(HANDOFF_ENGINE))/doa_engine.def $(BROKEN_ENGINE)/
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_ENGINE)/doa_engine.physical.v $(BROKEN_ENGINE)/doa_engine.physical.v --drop-filler
	! DESIGN=doa_engine HANDOFF_DIR=$(BROKEN_ENGINE) $(OPENROAD) flow/handoff/netlist.tcl > $(HANDOFF_BROKEN)/netlist.log 2>&1
	grep 'doa_engine netlist' $(HANDOFF_BROKEN)/netlist.log
	grep -q '^doa_engine netlist: FAIL, FILLER' $(HANDOFF_BROKEN)/netlist.log
	@echo "handoff-broken: top budget view at the port budgets"
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_TOP)/doa_top_ss.lib $(HANDOFF_BROKEN)/doa_top_ss.lib --late-setup 's_axis_tdata[20]' 50
	CORNER=SS LIBERTY=$(HANDOFF_BROKEN)/doa_top_ss.lib WRAPPER=$(HANDOFF_CHECKS)/budget.func.ss SCRATCH=$(HANDOFF_BROKEN) \
	  RESULT=$(HANDOFF_BROKEN)/budget_view.ss.tsv $(STA) flow/handoff/budget_view_timing.tcl > $(HANDOFF_BROKEN)/budget_view.log 2>&1 \
	  || { tail -20 $(HANDOFF_BROKEN)/budget_view.log; exit 1; }
	! $(PYTHON) flow/handoff/check_budget_view.py --run $(HANDOFF_BROKEN)/budget_view.ss.tsv $(HANDOFF_TOP)/doa_top.func.ss.sdc \
	  > $(HANDOFF_BROKEN)/budget_view.check.log
	grep -v ' ok$$' $(HANDOFF_BROKEN)/budget_view.check.log
	grep -qE '^FAIL setup s_axis_tdata\[20\] SS: slack -(49\.99|50\.00)' $(HANDOFF_BROKEN)/budget_view.check.log
	@echo "handoff-broken: top shift budget view at the port budgets"
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_TOP)/doa_top_shift_ss.lib $(HANDOFF_BROKEN)/doa_top_shift_ss.lib --late-setup 'scan_in[2]' 50
	CORNER=SS LIBERTY=$(HANDOFF_BROKEN)/doa_top_shift_ss.lib WRAPPER=$(HANDOFF_CHECKS)/budget.shift.ss SCRATCH=$(HANDOFF_BROKEN) \
	  RESULT=$(HANDOFF_BROKEN)/budget_view.shift.ss.tsv $(STA) flow/handoff/budget_view_timing.tcl > $(HANDOFF_BROKEN)/budget_view.shift.log 2>&1 \
	  || { tail -20 $(HANDOFF_BROKEN)/budget_view.shift.log; exit 1; }
	! $(PYTHON) flow/handoff/check_budget_view.py --run $(HANDOFF_BROKEN)/budget_view.shift.ss.tsv $(HANDOFF_TOP)/doa_top.shift.ss.sdc \
	  > $(HANDOFF_BROKEN)/budget_view.shift.check.log
	grep -v ' ok$$' $(HANDOFF_BROKEN)/budget_view.shift.check.log
	grep -qE '^FAIL setup scan_in\[2\] SS: slack -(49\.99|50\.00)' $(HANDOFF_BROKEN)/budget_view.shift.check.log
	@echo "handoff-broken: top layout model at the port budgets"
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_TOP)/doa_top_layout_ss.lib $(HANDOFF_BROKEN)/doa_top_layout_ss.lib --late-setup 's_axis_tdata[20]' 300
	MODE=func CORNER=SS LIBERTY=$(HANDOFF_BROKEN)/doa_top_layout_ss.lib WRAPPER=$(HANDOFF_CHECKS)/budget.func.ss RESULT=$(HANDOFF_BROKEN)/budget.ss.tsv \
	  $(STA) flow/handoff/budget_timing.tcl > $(HANDOFF_BROKEN)/budget.log 2>&1 || { tail -20 $(HANDOFF_BROKEN)/budget.log; exit 1; }
	! $(PYTHON) flow/handoff/compare_slack.py $(HANDOFF_BROKEN)/budget.ss.tsv --level $(TOP_LEVEL) \
	  --report $(TOP_SIGNOFF_RUN)/report.json --modes func --corners SS --at-least 0 > $(HANDOFF_BROKEN)/budget.compare.log
	cat $(HANDOFF_BROKEN)/budget.compare.log
	grep -q '^setup/func/SS .* FAIL$$' $(HANDOFF_BROKEN)/budget.compare.log
	@echo "handoff-broken: power intent naming a pin that the netlist does not hold"
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_TOP)/doa_top.upf $(HANDOFF_BROKEN)/missing.upf \
	  --replace $(word 4,$(UPF_ENABLES)) u_clamp3/open
	! DESIGN=doa_top NETLIST=$(HANDOFF_TOP)/doa_top.v UPF=$(HANDOFF_BROKEN)/missing.upf ENGINE_LEF=$(HANDOFF_ENGINE)/doa_engine.lef \
	  $(OPENROAD) power/check_upf.tcl > $(HANDOFF_BROKEN)/missing.upf.log 2>&1
	grep 'FAIL' $(HANDOFF_BROKEN)/missing.upf.log
	grep -q 'FAIL, set_isolation iso_engine3: no net or pin u_clamp3/open in doa_top.v' $(HANDOFF_BROKEN)/missing.upf.log
	@echo "handoff-broken: power intent naming another engine's clamp enable"
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_TOP)/doa_top.upf $(HANDOFF_BROKEN)/swapped.upf \
	  --replace '$(word 2,$(UPF_ENABLES)) ' '$(word 3,$(UPF_ENABLES)) '
	! DESIGN=doa_top NETLIST=$(HANDOFF_TOP)/doa_top.v UPF=$(HANDOFF_BROKEN)/swapped.upf ENGINE_LEF=$(HANDOFF_ENGINE)/doa_engine.lef \
	  $(OPENROAD) power/check_upf.tcl > $(HANDOFF_BROKEN)/swapped.upf.log 2>&1
	grep 'FAIL' $(HANDOFF_BROKEN)/swapped.upf.log
	grep -q 'FAIL, set_isolation iso_engine1: .* outputs of u_engine1 drive no gate' $(HANDOFF_BROKEN)/swapped.upf.log
	@echo "handoff-broken: power intent naming the clamp enable register in place of the clamp enable"
	$(PYTHON) flow/handoff/break_view.py $(HANDOFF_TOP)/doa_top.upf $(HANDOFF_BROKEN)/register.upf \
	  --replace '$(word 1,$(UPF_ENABLES)) -isolation_sense low' '{u_power.clamp_enable\[0\]$$_SDFF_PP0_/QN} -isolation_sense high'
	! DESIGN=doa_top NETLIST=$(HANDOFF_TOP)/doa_top.v UPF=$(HANDOFF_BROKEN)/register.upf ENGINE_LEF=$(HANDOFF_ENGINE)/doa_engine.lef \
	  $(OPENROAD) power/check_upf.tcl > $(HANDOFF_BROKEN)/register.upf.log 2>&1
	grep 'FAIL' $(HANDOFF_BROKEN)/register.upf.log
	grep -qF 'FAIL, set_isolation iso_engine0: u_power.clamp_enable\[0\]$$_SDFF_PP0_/QN is on no clamp gate of u_engine0, whose clamp gates take $(word 1,$(UPF_ENABLES))' \
	  $(HANDOFF_BROKEN)/register.upf.log
	@echo "handoff-broken: stamps of a copied build folder"
	mkdir -p $(STAMP_BUILD)
	for stage in $(filter-out eco1/%,$(STAMPED_STAGES)) signoff; do cp -rsL $(abspath $(BUILD))/$$stage $(STAMP_BUILD)/; done
	for stamp in $$(cd $(BUILD) && find -H $(STAMPED_STAGES) -maxdepth 1 -name '*.stamp'); do \
	  rm $(STAMP_BUILD)/$$stamp; sed 's|  $(BUILD)/|  $(STAMP_BUILD)/|' $(BUILD)/$$stamp > $(STAMP_BUILD)/$$stamp; done
	sed -i -E 's|^[0-9a-f]{12}(.*  $(subst .,\.,$(BROKEN_STAMP_INPUT)))$$|000000000000\1|' $(STAMP_BUILD)/$(BROKEN_STAMP)
	! $(MAKE) --no-print-directory handoff BUILD=$(STAMP_BUILD) HANDOFF_RUN=broken > $(HANDOFF_BROKEN)/stamps.log 2>&1
	grep '^FAIL\|^stamps: FAIL' $(HANDOFF_BROKEN)/stamps.log
	grep -q '^FAIL $(STAMP_BUILD)/$(BROKEN_STAMP): $(BROKEN_STAMP_INPUT): the checked-out file differs' $(HANDOFF_BROKEN)/stamps.log
	test -z "$$(find $(STAMP_BUILD)/$(notdir $(HANDOFF)) -name manifest.tsv)"
	@echo "handoff-broken: stamps of a build folder with a stage's output changed after the next stage read it"
	sed 's|  $(BUILD)/|  $(STAMP_BUILD)/|' $(BUILD)/$(BROKEN_STAMP) > $(STAMP_BUILD)/$(BROKEN_STAMP)
	rm $(STAMP_BUILD)/engine/floorplan.odb
	{ cat $(BUILD)/engine/floorplan.odb; echo changed; } > $(STAMP_BUILD)/engine/floorplan.odb
	! $(MAKE) --no-print-directory handoff BUILD=$(STAMP_BUILD) HANDOFF_RUN=broken > $(HANDOFF_BROKEN)/chain.log 2>&1
	grep '^FAIL\|^stamps: FAIL' $(HANDOFF_BROKEN)/chain.log
	grep -q '^FAIL $(STAMP_BUILD)/engine/global.stamp: $(STAMP_BUILD)/engine/floorplan.odb: the built file differs' $(HANDOFF_BROKEN)/chain.log
	test -z "$$(find $(STAMP_BUILD)/$(notdir $(HANDOFF)) -name manifest.tsv)"
	@echo "handoff-broken: every read-back failed on its damaged copy, as it must"

.PHONY: handoff-broken

# Check that the derivative's top fails the power intent of the design of the
# specification, whose isolation signals are the nets of release 1.1's
# synthesis: the UPF check must find them missing or on no clamp gate.
handoff-upf-other: handoff-upf
	$(if $(VARIANT),,$(error handoff-upf-other checks a derivative: give VARIANT))
	! DESIGN=doa_top NETLIST=$(HANDOFF_TOP)/doa_top.v UPF=power/doa_top.upf ENGINE_LEF=$(HANDOFF_ENGINE)/doa_engine.lef \
	  $(OPENROAD) power/check_upf.tcl > $(HANDOFF_CHECKS)/upf_other.log 2>&1
	grep 'upf: FAIL' $(HANDOFF_CHECKS)/upf_other.log
	grep -q 'FAIL, set_isolation iso_engine0: ' $(HANDOFF_CHECKS)/upf_other.log
	@echo "handoff-upf-other: the derivative's top failed the power intent of the design of the specification, as it must"

.PHONY: handoff-upf-other

