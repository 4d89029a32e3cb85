# Metal-only ECO of release 1.3 (revision eco3)
# The change request is connected on eco2's spare cells of the same build,
# the engine first and then the top on the new engine's views. No cell is
# added, removed, moved or resized.
ECO3_ENGINE := $(ECO3)/engine_be
ECO3_TOP := $(ECO3)/top
METAL_SCRIPTS := flow/eco/metal.py flow/eco/plan.py flow/eco/netlist.py
HOLD_SCRIPTS := flow/eco/def_wiring.py flow/eco/special_nets.py flow/eco/splice_wires.py flow/eco/wire_compare.py
METAL_STAGE := flow/eco/metal.tcl flow/eco/apply.tcl flow/eco/spares.tcl tools/hooks/route_repair.tcl \
               flow/eco/hold_route.tcl flow/eco/metal_splice.tcl $(HOLD_SCRIPTS)

# Route the touched nets with every other net held
# The connected design $(1)/patched.def is read again with every untouched
# net as special wiring, so the router can move none of them. The touched
# nets' wires are then spliced into $(1)/patched.odb, and the stage fails if
# the wiring of any other net differs from the start $(3). The result is
# written as $(4).odb and $(4).def only once every check has passed.
# $(1) stage folder, $(2) level, $(3) start DEF, $(4) result, $(5) highest layer,
# $(6) environment of the level's views
define held_route
	$(PYTHON) flow/eco/special_nets.py hold --def $(1)/patched.def --nets $(1)/metal.nets.txt --lef $(TECH_LEF) \
	  --out $(1)/hold.def
	$(6) LEVEL=$(2) OUT=$(1) HELD=$(1)/hold.def $(LAYOUT) -log $(1)/hold.log flow/eco/hold_route.tcl
	$(PYTHON) flow/eco/special_nets.py check --before $(1)/patched.def --after $(1)/hold.routed.def \
	  --nets $(1)/metal.nets.txt --lef $(TECH_LEF)
	$(PYTHON) flow/eco/splice_wires.py --routed $(1)/hold.routed.def --held $(1)/hold.def --nets $(1)/metal.nets.txt \
	  --top-layer $(5) --lef $(TECH_LEF) --out $(1)/hold.wires.tcl
	PATCHED=$(1)/patched.odb WIRES=$(1)/hold.wires.tcl DRC_REPORT=$(1)/splice.drc.rpt RESULT=$(1)/spliced \
	  $(LAYOUT) -log $(1)/splice.log flow/eco/metal_splice.tcl
	$(PYTHON) flow/eco/wire_compare.py --start $(3) --result $(1)/spliced.def --nets $(1)/metal.nets.txt \
	  --routed $(1)/hold.routed.def --report $(1)/wire_compare.txt
	mv $(1)/spliced.def $(4).def
	mv $(1)/spliced.odb $(4).odb
endef

# Plan the engine's connections on its spares
# A first plan finds the start cells that the change frees, and the second
# may use them, since they lie where the changed logic was.
$(ECO3_ENGINE)/patch.stamp: FORCE $(ECO2_ENGINE)/final.odb $(ECO3_SYNTH)/engine/doa_engine.v
	$(call stamp,$(ECO2_ENGINE)/final.v $(ECO2_ENGINE)/final.def $(ECO2_ENGINE)/spares.tcl $(ECO3_SYNTH)/engine/doa_engine.v \
	  $(METAL_SCRIPTS))

$(ECO3_ENGINE)/patch.tcl: $(ECO3_ENGINE)/patch.stamp
	$(PYTHON) flow/eco/metal.py --start $(ECO2_ENGINE)/final.v --def $(ECO2_ENGINE)/final.def \
	  --patched $(ECO3_SYNTH)/engine/doa_engine.v --spares $(ECO2_ENGINE)/spares.tcl \
	  --liberty $(PLAN_LIBERTY) $(ENGINE_MACRO_LIBERTY) --cache $(ECO2)/engine_liberty.json \
	  --out $(ECO3_ENGINE)/first.tcl --report $(ECO3_ENGINE)/first.json > $(ECO3_ENGINE)/first.log 2>&1 || { tail -5 $(ECO3_ENGINE)/first.log; exit 1; }
	$(PYTHON) flow/eco/metal.py --start $(ECO2_ENGINE)/final.v --def $(ECO2_ENGINE)/final.def \
	  --patched $(ECO3_SYNTH)/engine/doa_engine.v --spares $(ECO2_ENGINE)/spares.tcl \
	  --liberty $(PLAN_LIBERTY) $(ENGINE_MACRO_LIBERTY) --cache $(ECO2)/engine_liberty.json --reuse $(ECO3_ENGINE)/first.json \
	  --out $@ --report $(ECO3_ENGINE)/patch.json > $(ECO3_ENGINE)/patch.log 2>&1 || { tail -5 $(ECO3_ENGINE)/patch.log; exit 1; }
	tail -2 $(ECO3_ENGINE)/patch.log

# Connect and route the engine's change
ECO3_ENGINE_ENV = OUT=$(ECO3_ENGINE) START=$(ECO2_ENGINE) THREADS=$(THREADS)

$(ECO3_ENGINE)/eco.stamp: FORCE $(ECO3_ENGINE)/patch.tcl
	$(call stamp,$(ECO3_ENGINE)/patch.tcl $(ECO2_ENGINE)/final.odb $(ECO2_ENGINE)/final.spef flow/eco/metal_engine.tcl \
	  $(METAL_STAGE) flow/engine/corners.tcl)

$(ECO3_ENGINE)/eco.odb: $(ECO3_ENGINE)/eco.stamp
	$(ECO3_ENGINE_ENV) PATCH=$(ECO3_ENGINE)/patch.tcl $(LAYOUT) -log $(ECO3_ENGINE)/metal.log flow/eco/metal_engine.tcl
	$(call held_route,$(ECO3_ENGINE),engine,$(ECO2_ENGINE)/final.def,$(ECO3_ENGINE)/eco,M6,$(ECO3_ENGINE_ENV))

# Extract, stream and write the views as for the frozen engine
# The fill is eco2's, so the fill step finds no gap.
$(ECO3_ENGINE)/final.stamp: FORCE $(ECO3_ENGINE)/eco.odb
	$(call stamp,$(ECO3_ENGINE)/eco.odb flow/engine/corners.tcl flow/engine/finish.tcl tools/hooks/extract.tcl constraints/doa_engine.shift.sdc)

$(ECO3_ENGINE)/final.odb: $(ECO3_ENGINE)/final.stamp
	$(ECO3_ENGINE_ENV) $(LAYOUT) -log $(ECO3_ENGINE)/final.log flow/engine/finish.tcl

$(ECO3_ENGINE)/final.gds: $(ECO3_ENGINE)/final.odb flow/engine/gds.py
	klayout -zz -r flow/engine/gds.py -rd def_file=$(ECO3_ENGINE)/final.def -rd gds_file=$@ > $(ECO3_ENGINE)/gds.log

$(ECO3_ENGINE)/doa_engine_%.lib: $(ECO3_ENGINE)/final.odb flow/engine/views.tcl
	$(ECO3_ENGINE_ENV) CORNER=$(shell echo $* | tr a-z A-Z) $(LAYOUT) -log $(ECO3_ENGINE)/views_$*.log flow/engine/views.tcl

$(ECO3_ENGINE)/doa_engine.lef: $(ECO3_ENGINE)/doa_engine_tt.lib

eco3-engine: $(ECO3_ENGINE)/final.gds $(addprefix $(ECO3_ENGINE)/doa_engine,.lef _ss.lib _tt.lib _ff.lib)

# Plan the top's connections on its spares
$(ECO3_TOP)/patch.stamp: FORCE $(ECO2_TOP)/final.odb $(ECO3_SYNTH)/top/doa_top.v $(ECO3_ENGINE)/doa_engine_ss.lib
	$(call stamp,$(ECO2_TOP)/final.v $(ECO2_TOP)/final.def $(ECO2_TOP)/spares.tcl $(ECO3_SYNTH)/top/doa_top.v \
	  $(ECO3_ENGINE)/doa_engine_ss.lib $(METAL_SCRIPTS))

$(ECO3_TOP)/patch.tcl: $(ECO3_TOP)/patch.stamp
	$(PYTHON) flow/eco/metal.py --start $(ECO2_TOP)/final.v --def $(ECO2_TOP)/final.def \
	  --patched $(ECO3_SYNTH)/top/doa_top.v --spares $(ECO2_TOP)/spares.tcl \
	  --liberty $(PLAN_LIBERTY) $(ECO3_ENGINE)/doa_engine_ss.lib --cache $(ECO3)/top_liberty.json \
	  --out $(ECO3_TOP)/first.tcl --report $(ECO3_TOP)/first.json > $(ECO3_TOP)/first.log 2>&1 || { tail -5 $(ECO3_TOP)/first.log; exit 1; }
	$(PYTHON) flow/eco/metal.py --start $(ECO2_TOP)/final.v --def $(ECO2_TOP)/final.def \
	  --patched $(ECO3_SYNTH)/top/doa_top.v --spares $(ECO2_TOP)/spares.tcl \
	  --liberty $(PLAN_LIBERTY) $(ECO3_ENGINE)/doa_engine_ss.lib --cache $(ECO3)/top_liberty.json --reuse $(ECO3_TOP)/first.json \
	  --out $@ --report $(ECO3_TOP)/patch.json > $(ECO3_TOP)/patch.log 2>&1 || { tail -5 $(ECO3_TOP)/patch.log; exit 1; }
	tail -2 $(ECO3_TOP)/patch.log

# Connect and route the top's change on the new engine's views
ECO3_TOP_ENV = TOP_OUT=$(ECO3_TOP) START=$(ECO2_TOP) THREADS=$(THREADS) ENGINE_LEF=$(ECO3_ENGINE)/doa_engine.lef \
               ENGINE_VIEWS=$(ECO3_ENGINE)/doa_engine

$(ECO3_TOP)/eco.stamp: FORCE $(ECO3_TOP)/patch.tcl $(ECO3_ENGINE)/doa_engine.lef
	$(call stamp,$(ECO3_TOP)/patch.tcl $(ECO2_TOP)/final.odb $(ECO2_TOP)/final.spef $(ECO3_ENGINE)/doa_engine.lef \
	  $(ECO3_ENGINE)/doa_engine_ss.lib $(ECO3_ENGINE)/doa_engine_ff.lib flow/eco/metal_top.tcl $(METAL_STAGE) $(TOP_COMMON))

$(ECO3_TOP)/route.odb: $(ECO3_TOP)/eco.stamp
	$(ECO3_TOP_ENV) PATCH=$(ECO3_TOP)/patch.tcl $(LAYOUT) -log $(ECO3_TOP)/metal.log flow/eco/metal_top.tcl
	$(call held_route,$(ECO3_TOP),top,$(ECO2_TOP)/final.def,$(ECO3_TOP)/route,M7,$(ECO3_TOP_ENV))

$(ECO3_TOP)/final.stamp: FORCE $(ECO3_TOP)/route.odb
	$(call stamp,$(ECO3_TOP)/route.odb $(TOP_COMMON) flow/top/finish.tcl)

$(ECO3_TOP)/final.odb: $(ECO3_TOP)/final.stamp
	$(ECO3_TOP_ENV) $(LAYOUT) -log $(ECO3_TOP)/finish.log flow/top/finish.tcl
	$(PYTHON) flow/top/keepout.py --def $(ECO3_TOP)/final.def --lef $(ECO3_ENGINE)/doa_engine.lef | tee $(ECO3_TOP)/keepout.log

$(ECO3_TOP)/final.gds: $(ECO3_TOP)/final.odb $(ECO3_ENGINE)/final.gds flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd def_file=$(ECO3_TOP)/final.def -rd engine_lef=$(ECO3_ENGINE)/doa_engine.lef \
	  -rd engine_gds=$(ECO3_ENGINE)/final.gds -rd gds_file=$@ > $(ECO3_TOP)/gds.log 2>&1 || { tail -5 $(ECO3_TOP)/gds.log; exit 1; }

eco3-top: $(ECO3_TOP)/final.gds

eco3: eco3-engine eco3-top

# Sign off the metal-only revision, the engine first
ECO3_ENGINE_SIGNOFF := $(BUILD)/signoff/doa_engine-eco3
ECO3_TOP_SIGNOFF := $(BUILD)/signoff/doa_top-eco3

signoff-engine-eco3: eco3-engine
	signoff run signoff/doa_engine-eco3.toml $(SIGNOFF_FLAGS) --out $(ECO3_ENGINE_SIGNOFF)

signoff-top-eco3: eco3-top
	signoff run signoff/doa_top-eco3.toml $(SIGNOFF_FLAGS) --out $(ECO3_TOP_SIGNOFF)

# Check the held-route checks on small cases
# A start, a result that rewires only the touched net, and a result that also
# moves a neighbour; a held design whose copy of a neighbour is cut short; a
# touched net above the highest layer, and one left without wire.
HOLD_CASES := tests/cases/metal_hold
HOLD_CHECKS := $(BUILD)/metal_hold

CHECKS_MORE += metal-hold-broken

metal-hold-check:
	@mkdir -p $(HOLD_CHECKS)
	$(PYTHON) flow/eco/wire_compare.py --start $(HOLD_CASES)/start.def --result $(HOLD_CASES)/result.def \
	  --nets $(HOLD_CASES)/nets.txt
	$(PYTHON) flow/eco/special_nets.py hold --def $(HOLD_CASES)/patched.def --nets $(HOLD_CASES)/nets.txt \
	  --lef $(TECH_LEF) --out $(HOLD_CHECKS)/held.def
	$(PYTHON) flow/eco/special_nets.py check --before $(HOLD_CASES)/patched.def --after $(HOLD_CHECKS)/held.def \
	  --nets $(HOLD_CASES)/nets.txt --lef $(TECH_LEF)

metal-hold-broken: metal-hold-check
	! $(PYTHON) flow/eco/wire_compare.py --start $(HOLD_CASES)/start.def --result $(HOLD_CASES)/neighbour_moved.def \
	  --nets $(HOLD_CASES)/nets.txt > $(HOLD_CHECKS)/wire_compare-broken.log 2>&1
	cat $(HOLD_CHECKS)/wire_compare-broken.log
	grep -q "net_neighbour	NETS	rewired	NOT TOUCHED" $(HOLD_CHECKS)/wire_compare-broken.log
	sed 's/RECT M2 ( 2808 1584 ) ( 3384 1602 )/RECT M2 ( 2808 1584 ) ( 3348 1602 )/' $(HOLD_CHECKS)/held.def \
	  > $(HOLD_CHECKS)/held-shortened.def
	! $(PYTHON) flow/eco/special_nets.py check --before $(HOLD_CASES)/patched.def --after $(HOLD_CHECKS)/held-shortened.def \
	  --nets $(HOLD_CASES)/nets.txt --lef $(TECH_LEF) > $(HOLD_CHECKS)/special_nets-broken.log 2>&1
	cat $(HOLD_CHECKS)/special_nets-broken.log
	grep -q "net_neighbour: shapes on M2 differ" $(HOLD_CHECKS)/special_nets-broken.log
	! $(PYTHON) flow/eco/splice_wires.py --routed $(HOLD_CASES)/result.def --held $(HOLD_CASES)/start.def \
	  --nets $(HOLD_CASES)/nets.txt --top-layer M1 --lef $(TECH_LEF) --out $(HOLD_CHECKS)/wires.tcl \
	  > $(HOLD_CHECKS)/splice_wires-broken.log 2>&1
	cat $(HOLD_CHECKS)/splice_wires-broken.log
	grep -q "net_touched: wire on M2, above M1" $(HOLD_CHECKS)/splice_wires-broken.log
	! $(PYTHON) flow/eco/splice_wires.py --routed $(HOLD_CASES)/patched.def --held $(HOLD_CASES)/start.def \
	  --nets $(HOLD_CASES)/nets.txt --top-layer M6 --lef $(TECH_LEF) --out $(HOLD_CHECKS)/wires.tcl \
	  > $(HOLD_CHECKS)/splice_unrouted-broken.log 2>&1
	cat $(HOLD_CHECKS)/splice_unrouted-broken.log
	grep -q "net_touched: 2 pins and no wire" $(HOLD_CHECKS)/splice_unrouted-broken.log

# Check the wiring compare on the engine's own result with one neighbour moved,
# and the splice's rule check with one touched net laid over a neighbour
metal-hold-eco3-broken: $(ECO3_ENGINE)/eco.odb
	$(PYTHON) tests/metal_hold/move_neighbour.py --def $(ECO3_ENGINE)/eco.def --nets $(ECO3_ENGINE)/metal.nets.txt \
	  --out $(ECO3_ENGINE)/eco-broken.def
	! $(PYTHON) flow/eco/wire_compare.py --start $(ECO2_ENGINE)/final.def --result $(ECO3_ENGINE)/eco-broken.def \
	  --nets $(ECO3_ENGINE)/metal.nets.txt > $(ECO3_ENGINE)/wire_compare-broken.log 2>&1
	grep "NOT TOUCHED" $(ECO3_ENGINE)/wire_compare-broken.log
	$(PYTHON) tests/metal_hold/short_wire.py --wires $(ECO3_ENGINE)/hold.wires.tcl --def $(ECO3_ENGINE)/patched.def \
	  --nets $(ECO3_ENGINE)/metal.nets.txt --out $(ECO3_ENGINE)/hold.wires-broken.tcl
	! PATCHED=$(ECO3_ENGINE)/patched.odb WIRES=$(ECO3_ENGINE)/hold.wires-broken.tcl \
	  DRC_REPORT=$(ECO3_ENGINE)/splice-broken.drc.rpt RESULT=$(ECO3_ENGINE)/spliced-broken \
	  $(LAYOUT) -log $(ECO3_ENGINE)/splice-broken.log flow/eco/metal_splice.tcl > /dev/null 2>&1
	grep "spliced design not written" $(ECO3_ENGINE)/splice-broken.log

.PHONY: eco3 eco3-engine eco3-top signoff-engine-eco3 signoff-top-eco3 metal-hold-check metal-hold-broken \
        metal-hold-eco3-broken
