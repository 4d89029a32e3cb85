# Spare cells of release 1.3 (revision eco2)
# The spares go into eco1's routed databases of the same build, the engine
# first and then the top on the new engine's views. The RTL is eco1's.
ECO2 := $(BUILD)/eco2
ECO2_ENGINE := $(ECO2)/engine_be
ECO2_TOP := $(ECO2)/top
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF := $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ENGINE_MACRO_LEF := $(foreach macro,fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64,$(KIT_LEF)/$(macro).lef)
SPARE_SCRIPTS := flow/eco/spares.py flow/eco/plan.py flow/eco/netlist.py
SPARE_STAGE := flow/eco/spares.tcl flow/eco/apply.tcl tools/hooks/route_repair.tcl

# Flat timing of eco1, whose worst hold paths the spare flops keep away from
ECO_FLAT_PATHS := $(foreach mode,func standby shift,$(ECO_TOP)/flat_timing.ff.$(mode).paths)

$(ECO_TOP)/flat_timing.stamp: FORCE $(ECO_TOP)/final.odb $(ECO_ENGINE)/final.odb
	$(call stamp,$(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_ENGINE)/final.odb $(ECO_ENGINE)/final.spef flow/checks/flat_timing.tcl)

$(ECO_TOP)/flat_timing.ff.rpt: $(ECO_TOP)/flat_timing.stamp
	TOP_DIR=$(ECO_TOP) ENGINE_DIR=$(ECO_ENGINE) CORNER=ss REPORT=$(ECO_TOP)/flat_timing.ss.rpt $(LAYOUT) flow/checks/flat_timing.tcl
	TOP_DIR=$(ECO_TOP) ENGINE_DIR=$(ECO_ENGINE) CORNER=ff REPORT=$@ $(LAYOUT) flow/checks/flat_timing.tcl

# Plan the engine's groups and chains
$(ECO2_ENGINE)/plan.stamp: FORCE $(ECO_ENGINE)/final.odb $(ECO_TOP)/flat_timing.ff.rpt
	$(call stamp,$(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v $(ECO_FLAT_PATHS) $(SPARE_SCRIPTS))

$(ECO2_ENGINE)/spares.tcl: $(ECO2_ENGINE)/plan.stamp
	$(PYTHON) flow/eco/spares.py --level engine --reach 20 --def $(ECO_ENGINE)/final.def --lef $(CELL_LEF) $(ENGINE_MACRO_LEF) \
	  --netlist $(ECO_ENGINE)/final.v --liberty $(PLAN_LIBERTY) $(ENGINE_MACRO_LIBERTY) --cache $(ECO2)/engine_liberty.json \
	  --hold-paths $(ECO_FLAT_PATHS) --out $@ --report $(ECO2_ENGINE)/spares.json

# Add the engine's spares to its routed database
ECO2_ENGINE_ENV = OUT=$(ECO2_ENGINE) START=$(ECO_ENGINE) THREADS=$(THREADS)

$(ECO2_ENGINE)/eco.stamp: FORCE $(ECO2_ENGINE)/spares.tcl
	$(call stamp,$(ECO2_ENGINE)/spares.tcl $(ECO_ENGINE)/final.odb $(ECO_ENGINE)/final.spef flow/eco/spares_engine.tcl \
	  $(SPARE_STAGE) flow/engine/corners.tcl)

$(ECO2_ENGINE)/eco.odb: $(ECO2_ENGINE)/eco.stamp
	$(ECO2_ENGINE_ENV) PLAN=$(ECO2_ENGINE)/spares.tcl $(LAYOUT) -log $(ECO2_ENGINE)/spares.log flow/eco/spares_engine.tcl

# Fill, extract, stream and write the views as for the frozen engine
$(ECO2_ENGINE)/final.stamp: FORCE $(ECO2_ENGINE)/eco.odb
	$(call stamp,$(ECO2_ENGINE)/eco.odb flow/engine/corners.tcl flow/engine/finish.tcl tools/hooks/extract.tcl constraints/doa_engine.shift.sdc)

$(ECO2_ENGINE)/final.odb: $(ECO2_ENGINE)/final.stamp
	$(ECO2_ENGINE_ENV) $(LAYOUT) -log $(ECO2_ENGINE)/final.log flow/engine/finish.tcl

$(ECO2_ENGINE)/final.gds: $(ECO2_ENGINE)/final.odb flow/engine/gds.py
	klayout -zz -r flow/engine/gds.py -rd def_file=$(ECO2_ENGINE)/final.def -rd gds_file=$@ > $(ECO2_ENGINE)/gds.log

$(ECO2_ENGINE)/doa_engine_%.lib: $(ECO2_ENGINE)/final.odb flow/engine/views.tcl
	$(ECO2_ENGINE_ENV) CORNER=$(shell echo $* | tr a-z A-Z) $(LAYOUT) -log $(ECO2_ENGINE)/views_$*.log flow/engine/views.tcl

$(ECO2_ENGINE)/doa_engine.lef: $(ECO2_ENGINE)/doa_engine_tt.lib

eco2-engine: $(ECO2_ENGINE)/final.gds $(addprefix $(ECO2_ENGINE)/doa_engine,.lef _ss.lib _tt.lib _ff.lib)

# Plan the top's groups along the spine
$(ECO2_TOP)/plan.stamp: FORCE $(ECO_TOP)/final.odb $(ECO_TOP)/flat_timing.ff.rpt $(ECO2_ENGINE)/doa_engine_ss.lib
	$(call stamp,$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO2_ENGINE)/doa_engine.lef $(ECO2_ENGINE)/doa_engine_ss.lib \
	  $(ECO_FLAT_PATHS) $(SPARE_SCRIPTS))

$(ECO2_TOP)/spares.tcl: $(ECO2_TOP)/plan.stamp
	$(PYTHON) flow/eco/spares.py --level top --reach 40 --pitch 40 --def $(ECO_TOP)/final.def --lef $(CELL_LEF) \
	  $(ECO2_ENGINE)/doa_engine.lef --netlist $(ECO_TOP)/final.v --liberty $(PLAN_LIBERTY) $(ECO2_ENGINE)/doa_engine_ss.lib \
	  --cache $(ECO2)/top_liberty.json --hold-paths $(ECO_FLAT_PATHS) --out $@ --report $(ECO2_TOP)/spares.json

# Add the top's spares on the new engine's views
ECO2_TOP_ENV = TOP_OUT=$(ECO2_TOP) START=$(ECO_TOP) THREADS=$(THREADS) ENGINE_LEF=$(ECO2_ENGINE)/doa_engine.lef \
               ENGINE_VIEWS=$(ECO2_ENGINE)/doa_engine

$(ECO2_TOP)/eco.stamp: FORCE $(ECO2_TOP)/spares.tcl $(ECO2_ENGINE)/doa_engine.lef
	$(call stamp,$(ECO2_TOP)/spares.tcl $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO2_ENGINE)/doa_engine.lef \
	  $(ECO2_ENGINE)/doa_engine_ss.lib $(ECO2_ENGINE)/doa_engine_ff.lib flow/eco/spares_top.tcl $(SPARE_STAGE) $(TOP_COMMON))

$(ECO2_TOP)/route.odb: $(ECO2_TOP)/eco.stamp
	$(ECO2_TOP_ENV) PLAN=$(ECO2_TOP)/spares.tcl $(LAYOUT) -log $(ECO2_TOP)/spares.log flow/eco/spares_top.tcl

$(ECO2_TOP)/final.stamp: FORCE $(ECO2_TOP)/route.odb
	$(call stamp,$(ECO2_TOP)/route.odb $(TOP_COMMON) flow/top/finish.tcl)

$(ECO2_TOP)/final.odb: $(ECO2_TOP)/final.stamp
	$(ECO2_TOP_ENV) $(LAYOUT) -log $(ECO2_TOP)/finish.log flow/top/finish.tcl
	$(PYTHON) flow/top/keepout.py --def $(ECO2_TOP)/final.def --lef $(ECO2_ENGINE)/doa_engine.lef | tee $(ECO2_TOP)/keepout.log

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.odb $(ECO2_ENGINE)/final.gds flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd def_file=$(ECO2_TOP)/final.def -rd engine_lef=$(ECO2_ENGINE)/doa_engine.lef \
	  -rd engine_gds=$(ECO2_ENGINE)/final.gds -rd gds_file=$@ > $(ECO2_TOP)/gds.log 2>&1 || { tail -5 $(ECO2_TOP)/gds.log; exit 1; }

eco2-top: $(ECO2_TOP)/final.gds

eco2: eco2-engine eco2-top

# Sign off the spare-cell revision, the engine first
ECO2_ENGINE_SIGNOFF := $(BUILD)/signoff/doa_engine-eco2
ECO2_TOP_SIGNOFF := $(BUILD)/signoff/doa_top-eco2

signoff-engine-eco2: eco2-engine
	signoff run signoff/doa_engine-eco2.toml $(SIGNOFF_FLAGS) --out $(ECO2_ENGINE_SIGNOFF)

signoff-top-eco2: eco2-top
	signoff run signoff/doa_top-eco2.toml $(SIGNOFF_FLAGS) --out $(ECO2_TOP_SIGNOFF)

.PHONY: eco2 eco2-engine eco2-top signoff-engine-eco2 signoff-top-eco2
