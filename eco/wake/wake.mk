# Wake of 64 cycles
# The RTL holds the mended wake. The testbench is locked as released, so its
# wake checks are a patch that make applies to a copy: here for the RTL of
# the design of the specification and the derivative, and in eco1's sources
# with release 1.2's patches.
WAKE_PATCH := eco/wake/tb.patch
WAKE := $(BUILD)/wake
WAKE_RUNS_DIR := $(WAKE)/runs
WAKE_POWER_RUNS := fault sequence standby

$(WAKE)/source.stamp: FORCE
	$(call stamp,$(WAKE_PATCH) $(shell find tb -type f | sort))

$(WAKE)/tb/applied: $(WAKE)/source.stamp
	rm -rf $(WAKE)/tb
	cp -r tb $(WAKE)/
	patch -p1 -s --no-backup-if-mismatch -d $(WAKE) < $(WAKE_PATCH)
	touch $@

# Build the patched testbench with its probes
# $(1) is the folder, $(2) the RTL files.
define wake_build
	@mkdir -p $(1)
	$(SIMULATOR_BUILD) $(BENCH_DEFINES) --top-module doa_tb -Mdir $(1)/obj -o ../Vdoa_tb $(SIMULATOR_LIBRARY) $(KIT_CELL_MODELS) \
	  $(patsubst tb/%,$(WAKE)/tb/%,$(2)) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(WAKE)/bench/Vdoa_tb: $(WAKE)/tb/applied $(BUILD)/bench.stamp
	$(call wake_build,$(@D),$(BENCH_FILES))

# Run one run and pass only on its own BENCH PASS
# $(1) is the binary, $(2) the run.
define wake_run
	@mkdir -p $(WAKE_RUNS_DIR)
	@echo "wake-bench: run $(2)"
	@$(1) +test=$(2) > $(WAKE_RUNS_DIR)/$(2).log 2>&1; echo "exit $$?" >> $(WAKE_RUNS_DIR)/$(2).log
	@grep -E "probe: engine 0's wake|BENCH (PASS|FAIL)|MISMATCH" $(WAKE_RUNS_DIR)/$(2).log | head -20
	@grep -qx "BENCH PASS" $(WAKE_RUNS_DIR)/$(2).log && ! grep -qE "BENCH FAIL|%Error" $(WAKE_RUNS_DIR)/$(2).log && grep -qx "exit 0" $(WAKE_RUNS_DIR)/$(2).log
endef

# Every run of the patched testbench, and the runs that cycle the rail
wake-bench: $(addprefix wake-bench-,$(BENCH_RUNS))

wake-bench-power: $(addprefix wake-bench-,$(WAKE_POWER_RUNS))

wake-bench-%: $(WAKE)/bench/Vdoa_tb
	$(call wake_run,$<,$*)

# Check that the testbench fails the wake of 16 cycles that the RTL had
# before the mend, at the port rule and at the probes
WAKE_BROKEN := $(WAKE)/broken

wake-bench-broken: $(WAKE)/tb/applied
	@mkdir -p $(WAKE_BROKEN)/rtl/top
	sed "s/WAKE_CYCLES = 6'd63/WAKE_CYCLES = 6'd15/" rtl/top/doa_power.sv > $(WAKE_BROKEN)/rtl/top/doa_power.sv
	grep -q "WAKE_CYCLES = 6'd15" $(WAKE_BROKEN)/rtl/top/doa_power.sv
	$(call wake_build,$(WAKE_BROKEN),$(subst rtl/top/doa_power.sv,$(WAKE_BROKEN)/rtl/top/doa_power.sv,$(BENCH_FILES)))
	! $(WAKE_BROKEN)/Vdoa_tb +test=fault > $(WAKE_BROKEN)/fault.log 2>&1
	grep -m 1 "pwr_ack rose at cycle .* the wake holds rst for 64" $(WAKE_BROKEN)/fault.log
	grep -m 1 "probe: engine 0 left reset at cycle .* on a settled rail, expected 16" $(WAKE_BROKEN)/fault.log
	grep -m 1 "probe: engine 0's wake ended at cycle .* reset edges, expected 64" $(WAKE_BROKEN)/fault.log
	@echo "wake-bench-broken: the testbench failed the 16-cycle wake, as it must"

# Testbench, mutants and design checks of eco1, whose sources carry the wake
# checks
function-engine-eco1: $(ECO_SOURCE)/applied
	signoff run signoff/doa_engine-eco1.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff-function-engine-eco1

function-top-eco1: $(ECO_SOURCE)/applied
	signoff run signoff/doa_top-eco1.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff-function-top-eco1

.PHONY: wake-bench wake-bench-power wake-bench-broken function-engine-eco1 function-top-eco1
