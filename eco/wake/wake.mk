# Wake of 64 cycles
# The released RTL and the locked testbench stay as they are. The mend of
# the sequencer and the testbench's wake checks are patches that make applies
# to a copy: here for the derivative, whose design files read the copy, and
# among eco1's patches for the product of record.
WAKE_PATCHES := eco/wake/rtl.patch eco/wake/tb.patch
# The derivative's copy also keeps each clamp's enable as one net through
# synthesis, which the derivative's power intent names (power/clamp.patch).
SOURCE_PATCHES := $(WAKE_PATCHES) $(if $(VARIANT),power/clamp.patch)
WAKE := $(BUILD)/wake
WAKE_SOURCE := $(WAKE)/src
WAKE_RUNS_DIR := $(WAKE)/runs
WAKE_POWER_RUNS := fault sequence standby

$(WAKE)/source.stamp: FORCE
	$(call stamp,$(SOURCE_PATCHES) $(shell find rtl tb -type f | sort))

# Patch a fresh copy and put it in place at once, since sign-off runs may
# read the old one
$(WAKE_SOURCE)/applied: $(WAKE)/source.stamp
	rm -rf $(WAKE_SOURCE).new
	mkdir -p $(WAKE_SOURCE).new
	cp -r rtl tb $(WAKE_SOURCE).new/
	for patch in $(SOURCE_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(WAKE_SOURCE).new < $$patch || exit 1; done
	touch $(WAKE_SOURCE).new/applied
	rm -rf $(WAKE_SOURCE).old
	if [ -d $(WAKE_SOURCE) ]; then mv $(WAKE_SOURCE) $(WAKE_SOURCE).old; fi
	mv $(WAKE_SOURCE).new $(WAKE_SOURCE)
	rm -rf $(WAKE_SOURCE).old

wake-source: $(WAKE_SOURCE)/applied

# The bench's files with the sequencer and the testbench from the copy
wake_files = $(patsubst tb/%,$(WAKE_SOURCE)/tb/%,$(patsubst rtl/top/doa_power.sv,$(WAKE_SOURCE)/rtl/top/doa_power.sv,$(1)))

# Build the patched testbench with its probes
# $(1) is the folder, $(2) the RTL files.
define wake_build
	@mkdir -p $(1)
	$(SIMULATOR_BUILD) $(BENCH_DEFINES) --top-module doa_tb -Mdir $(1)/obj -o ../Vdoa_tb $(SIMULATOR_LIBRARY) $(KIT_CELL_MODELS) \
	  $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(WAKE)/bench/Vdoa_tb: $(WAKE_SOURCE)/applied $(BUILD)/bench.stamp
	$(call wake_build,$(@D),$(call wake_files,$(BENCH_FILES)))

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

wake-bench-broken: $(WAKE_SOURCE)/applied
	@mkdir -p $(WAKE_BROKEN)
	sed "s/WAKE_CYCLES = 6'd63/WAKE_CYCLES = 6'd15/" $(WAKE_SOURCE)/rtl/top/doa_power.sv > $(WAKE_BROKEN)/doa_power.sv
	grep -q "WAKE_CYCLES = 6'd15" $(WAKE_BROKEN)/doa_power.sv
	$(call wake_build,$(WAKE_BROKEN),$(patsubst $(WAKE_SOURCE)/rtl/top/doa_power.sv,$(WAKE_BROKEN)/doa_power.sv,$(call wake_files,$(BENCH_FILES))))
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

.PHONY: wake-source wake-bench wake-bench-power wake-bench-broken function-engine-eco1 function-top-eco1
