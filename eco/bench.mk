# Model, cases and testbench of ECO revision 1
# The released runs read tests/cases and must give release 1.1's results on
# the patched RTL. Each folder under tests/cases/range takes the procedure of
# the released run of its name, and is streamed by that run after its own
# folder, because sign-off's bench takes at most twelve runs.
ECO_DESIGN := designs/doa_top-eco1.json
ECO_BENCH := $(ECO)/bench
ECO_RUNS := $(ECO)/runs
ECO_RANGE_RUNS := config standby reset
ECO_BENCH_FILES = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + [f for m in d["macros"] for f in m["model"]] + d["bench"]["files"]))')

# Runs of the revision's bench, named by their tests, and the plusargs of one
ECO_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split()[0].removeprefix("+test=") for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')
eco_plusargs = $(shell $(PYTHON) -c 'import json; print(next(p for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"))')

# Reference model and cases
eco-model-test: $(ECO_SOURCE)/applied
	$(PYTHON) $(ECO_SOURCE)/model/test_model.py

eco-cases: $(ECO_SOURCE)/applied
	$(PYTHON) $(ECO_SOURCE)/model/gen_cases.py --out tests/cases $(addprefix --case range/,$(ECO_RANGE_RUNS))

# Check every case folder, released and new, against the patched generator
# Release 1.3's folders are left out of a copy, since its own generator
# checks them.
LATER_CASE_ROOTS := wake peak peak_results

# Folders of cases that other generators write and check
UNGENERATED_CASE_ROOTS := spare_list metal_hold

eco-cases-check: $(ECO_SOURCE)/applied
	rm -rf $(ECO)/cases
	cp -r tests/cases $(ECO)/cases
	rm -rf $(addprefix $(ECO)/cases/,$(LATER_CASE_ROOTS) $(UNGENERATED_CASE_ROOTS))
	$(PYTHON) $(ECO_SOURCE)/model/gen_cases.py --check $(ECO)/cases

# Check that the comparison finds a changed result and a folder it did not write
eco-cases-check-broken: $(ECO_SOURCE)/applied
	rm -rf $(ECO)/cases-broken
	cp -r tests/cases $(ECO)/cases-broken
	rm -rf $(addprefix $(ECO)/cases-broken/,$(LATER_CASE_ROOTS) $(UNGENERATED_CASE_ROOTS))
	sed -i '1s/^./2/' $(ECO)/cases-broken/range/config/seg0.out.hex
	mkdir -p $(ECO)/cases-broken/range/extra
	! $(PYTHON) $(ECO_SOURCE)/model/gen_cases.py --check $(ECO)/cases-broken > $(ECO)/cases-broken.log 2>&1
	grep "range/config/seg0.out.hex differs" $(ECO)/cases-broken.log
	grep "range/extra in" $(ECO)/cases-broken.log
	@echo "eco-cases-check-broken: the check failed on the changed copy, as it must"

# Testbench on the patched RTL
$(ECO_BENCH)/Vdoa_tb: $(ECO_SOURCE)/applied $(ECO_DESIGN)
	@mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_DEFINES) --top-module doa_tb -Mdir $(@D)/obj -o ../Vdoa_tb $(SIMULATOR_LIBRARY) $(KIT_CELL_MODELS) $(ECO_BENCH_FILES)

# Run one bench run and pass only on its own BENCH PASS
# $(1) is the binary, $(2) the log name, $(3) the plusargs.
define bench_run
	@mkdir -p $(ECO_RUNS)
	@echo "$(2): $(3)"
	@$(1) $(3) > $(ECO_RUNS)/$(2).log 2>&1; echo "$(2): exit $$?, $$(grep -c 'BENCH PASS' $(ECO_RUNS)/$(2).log) pass line" >> $(ECO_RUNS)/$(2).log
	@grep -E "BENCH (PASS|FAIL)|Error|error" $(ECO_RUNS)/$(2).log | head -20
	@grep -qx "BENCH PASS" $(ECO_RUNS)/$(2).log && ! grep -qE "BENCH FAIL|%Error" $(ECO_RUNS)/$(2).log && grep -q "exit 0," $(ECO_RUNS)/$(2).log
	@echo "$(2): pass"
endef

# Every run of the revision's bench, as sign-off runs it
eco-bench: $(addprefix eco-bench-,$(ECO_BENCH_RUNS))

eco-bench-%: $(ECO_BENCH)/Vdoa_tb
	$(call bench_run,$<,$*,$(call eco_plusargs,$*))

# Run the runs that carry a range folder and check that each streamed it
eco-bench-range: $(addprefix eco-bench-,$(ECO_RANGE_RUNS))
	@for run in $(ECO_RANGE_RUNS); do \
	  grep -q "tests/cases/range/$$run done" $(ECO_RUNS)/$$run.log || { echo "eco-bench-range: $$run did not stream tests/cases/range/$$run"; exit 1; }; \
	done
	@echo "eco-bench-range: $(ECO_RANGE_RUNS) streamed their range folders and passed"

# Build the patched testbench on the released RTL with the wake's patch, so
# that only the dynamic-range stop is missing
ECO_BROKEN_BENCH := $(ECO)/bench-released
ECO_BROKEN_FILES = $(patsubst rtl/top/doa_power.sv,$(BUILD)/wake/src/rtl/top/doa_power.sv,$(shell $(PYTHON) -c 'import json; d=json.load(open("design.json")); e=json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + [f for m in d["macros"] for f in m["model"]] + e["bench"]["files"]))'))

$(ECO_BROKEN_BENCH)/Vdoa_tb: $(ECO_SOURCE)/applied $(ECO_DESIGN) $(BUILD)/wake/src/applied
	@mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_DEFINES) --top-module doa_tb -Mdir $(@D)/obj -o ../Vdoa_tb $(SIMULATOR_LIBRARY) $(KIT_CELL_MODELS) $(ECO_BROKEN_FILES)

# Check that the folded config run fails on the released RTL, which ignores
# the register. Its released folder must still pass there, so every mismatch
# must name the range folder.
eco-bench-broken: $(ECO_BROKEN_BENCH)/Vdoa_tb
	@mkdir -p $(ECO_RUNS)
	-$< $(call eco_plusargs,config) > $(ECO_RUNS)/broken-config.log 2>&1
	! grep -q "BENCH PASS" $(ECO_RUNS)/broken-config.log
	grep -q "tests/cases/config done" $(ECO_RUNS)/broken-config.log
	grep -m 5 "MISMATCH tests/cases/range/config" $(ECO_RUNS)/broken-config.log
	! grep "MISMATCH" $(ECO_RUNS)/broken-config.log | grep -v "MISMATCH tests/cases/range/config"
	@echo "eco-bench-broken: the released RTL fails range/config in the folded run, as it must"

# Equivalence of the two forms of the stop rule
RANGE_RULE := tests/range_rule/range_rule.sv
RANGE_PROOF = yosys -q -l $(ECO)/$(1).log -p 'read_slang $(2) $(RANGE_RULE); hierarchy -top range_rule; proc; flatten; opt_clean; sat -prove mismatch 0 -verify -show-inputs'

eco-range-proof:
	@mkdir -p $(ECO)
	$(call RANGE_PROOF,range_proof,)
	grep -q "SUCCESS" $(ECO)/range_proof.log
	@echo "eco-range-proof: the bound form equals the exponent form for every peak, first exponent and D"

# Check that the proof finds a bound one bit too high
eco-range-proof-broken:
	@mkdir -p $(ECO)
	! $(call RANGE_PROOF,range_proof_broken,-G BOUND_OFFSET=1)
	grep -q "model found: FAIL" $(ECO)/range_proof_broken.log
	grep -E '^ +\\(peak|first_exponent|dynamic_range) ' $(ECO)/range_proof_broken.log
	@echo "eco-range-proof-broken: the proof fails on the broken bound, as it must"

.PHONY: eco-model-test eco-cases eco-cases-check eco-cases-check-broken eco-bench eco-bench-range eco-bench-broken \
        eco-range-proof eco-range-proof-broken

# Checks of release 1.2 beyond CI, in one lane because they read one copy
ECO_MORE = eco-model-test+eco-cases-check+eco-cases-check-broken+eco-bench-range+eco-bench-broken+eco-range-proof+eco-range-proof-broken
