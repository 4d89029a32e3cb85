# Own checks of release 1.3's change request
# The four-state reset and standby simulations run on eco3's routed top
# netlist, with the patched engine RTL where the engines are modelled, and
# hold every wake to 64 cycles of the engine clock.
ECO3_GATESIM := $(ECO3)/gatesim
ECO3_TOP_NETLIST ?= $(ECO3_TOP)/final.v
ECO3_ENGINE_DESIGN := designs/doa_engine-eco3.json
ECO3_ENGINE_SIM_FILES = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(ECO3_ENGINE_DESIGN)")); print(" ".join(d["files"] + [m for x in d["macros"] for m in x["model"]]))')
ECO3_WAKE := $(GATESIM_PARAMETER) WAKE_CYCLES=64

# Prepare the standby simulation of one netlist
# $(1) netlist, $(2) folder, $(3) engine design file, $(4) engine sources
define standby_netlist
	@mkdir -p $(2)
	$(PYTHON) tests/standby/engine_state.py --design $(3) --out $(2)/engine_state.svh
	$(PYTHON) tests/standby/gate_netlist.py $(1) --out $(2) --bench $(4) tests/standby/wake_check.sv tests/standby/standby_bench.sv
endef

# Prepare the reset simulation of one netlist, with every engine output unknown
# $(1) netlist, $(2) folder, $(3) options that make a bad copy
define reset_netlist
	@mkdir -p $(2)
	$(PYTHON) tests/standby/gate_netlist.py $(1) --out $(2) $(3) --bench tests/reset_known/engine_unknown.sv \
	  tests/standby/wake_check.sv tests/reset_known/reset_bench.sv
endef

ECO3_STANDBY_RUN = $(GATESIM) $(ECO3_WAKE) -f $(1)/files.f --top standby_bench --seed $(GATESIM_SEED) > $(1)/standby.log 2>&1
ECO3_RESET_RUN = $(GATESIM) $(ECO3_WAKE) -f $(1)/files.f --top reset_bench --seed $(GATESIM_SEED) > $(1)/reset.log 2>&1

eco3-standby-sim: $(ECO3_TOP_NETLIST) $(ECO3_SOURCE)/applied
	$(call standby_netlist,$<,$(ECO3_GATESIM)/standby,$(ECO3_ENGINE_DESIGN),$(ECO3_ENGINE_SIM_FILES))
	$(call ECO3_STANDBY_RUN,$(ECO3_GATESIM)/standby) || { grep -v warning $(ECO3_GATESIM)/standby/standby.log | tail -40; exit 1; }
	grep -v warning $(ECO3_GATESIM)/standby/standby.log | tail -8
	grep -q '^standby: 16 whole wakes of 64 edges' $(ECO3_GATESIM)/standby/standby.log
	grep -q '^standby: PASS' $(ECO3_GATESIM)/standby/standby.log

eco3-reset-sim: $(ECO3_TOP_NETLIST)
	$(call reset_netlist,$<,$(ECO3_GATESIM)/reset)
	$(call ECO3_RESET_RUN,$(ECO3_GATESIM)/reset) || { tail -30 $(ECO3_GATESIM)/reset/reset.log; exit 1; }
	tail -5 $(ECO3_GATESIM)/reset/reset.log
	grep -q '^reset: 16 whole wakes of 64 edges' $(ECO3_GATESIM)/reset/reset.log
	grep -q '^reset: PASS' $(ECO3_GATESIM)/reset/reset.log

# Check that both fail on release 1.2's routed netlist, whose wake is 16 cycles,
# and that the reset simulation fails on eco3's netlist with one clamp gate
# of engine 5 replaced by a buffer
eco3-standby-sim-broken: $(ECO_TOP)/final.v $(ECO_SOURCE)/applied
	$(call standby_netlist,$<,$(ECO3_GATESIM)/standby-broken,designs/doa_engine-eco1.json,$(ECO_ENGINE_SIM_FILES))
	! $(call ECO3_STANDBY_RUN,$(ECO3_GATESIM)/standby-broken)
	grep -m 3 'rst released after' $(ECO3_GATESIM)/standby-broken/standby.log
	grep -q 'engine 0 rst released after 16 edges of its clock in wake, expected 64' $(ECO3_GATESIM)/standby-broken/standby.log
	grep -q 'standby: FAIL' $(ECO3_GATESIM)/standby-broken/standby.log
	@echo "eco3-standby-sim-broken: release 1.2's wake of 16 cycles failed, as it must"

eco3-reset-sim-broken: $(ECO_TOP)/final.v $(ECO3_TOP_NETLIST)
	$(call reset_netlist,$<,$(ECO3_GATESIM)/reset-broken)
	! $(call ECO3_RESET_RUN,$(ECO3_GATESIM)/reset-broken)
	grep -m 3 'rst released after' $(ECO3_GATESIM)/reset-broken/reset.log
	grep -q 'engine 0 rst released after 16 edges of its clock in wake, expected 64' $(ECO3_GATESIM)/reset-broken/reset.log
	grep -q 'reset: FAIL' $(ECO3_GATESIM)/reset-broken/reset.log
	$(call reset_netlist,$(ECO3_TOP_NETLIST),$(ECO3_GATESIM)/reset-open-clamp,--break-clamp 'u_engine5.scan_out[2]')
	! $(call ECO3_RESET_RUN,$(ECO3_GATESIM)/reset-open-clamp)
	grep -m 3 'clamps open' $(ECO3_GATESIM)/reset-open-clamp/reset.log
	grep -q 'engine 5 clamps open (0100) at edge 1 of the wake' $(ECO3_GATESIM)/reset-open-clamp/reset.log
	! grep 'ERROR' $(ECO3_GATESIM)/reset-open-clamp/reset.log | grep -v 'engine 5 clamps open\|FAIL'
	@echo "eco3-reset-sim-broken: release 1.2's wake of 16 cycles and an open clamp failed, as they must"

.PHONY: eco3-standby-sim eco3-reset-sim eco3-standby-sim-broken eco3-reset-sim-broken

# Testbench, mutants and design checks of the newest patch set
# The patched RTL differs from release 1.2's, so its mutants and coverage run
# here, and eco2, whose RTL is release 1.2's, has none of its own.
function-engine-eco3: $(ECO3_SOURCE)/applied
	signoff run signoff/doa_engine-eco3.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff-function-engine-eco3

function-top-eco3: $(ECO3_SOURCE)/applied
	signoff run signoff/doa_top-eco3.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff-function-top-eco3

.PHONY: function-engine-eco3 function-top-eco3
