# ECO revision 3: the change request of release 1.3
# The patches in eco/eco3/ apply on top of release 1.2's, to a copy of their
# own, from which the revision is synthesized and simulated.
ECO3 := $(BUILD)/eco3
ECO3_SOURCE := $(ECO3)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

$(ECO3)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO3_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

# Apply release 1.2's patches and then this revision's to a fresh copy
$(ECO3_SOURCE)/applied: $(ECO3)/source.stamp
	rm -rf $(ECO3_SOURCE)
	mkdir -p $(ECO3_SOURCE)
	cp -r $(ECO_COPIED) $(ECO3_SOURCE)/
	for patch in $(ECO_PATCHES) $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SOURCE) < $$patch || exit 1; done
	touch $@

eco3-source: $(ECO3_SOURCE)/applied

.PHONY: eco3-source

# Synthesize the patched RTL of both levels
ECO3_SYNTH := $(ECO3)/synth

$(ECO3_SYNTH)/engine.stamp: $(ECO3_SOURCE)/applied FORCE
	$(call stamp,$(addprefix $(ECO3_SOURCE)/,$(ENGINE_RTL)) tools/synth.tcl constraints/doa_engine.*.sdc)

$(ECO3_SYNTH)/top.stamp: $(ECO3_SOURCE)/applied FORCE
	$(call stamp,$(addprefix $(ECO3_SOURCE)/,$(TOP_RTL)) tools/synth.tcl constraints/doa_top.*.sdc)

$(ECO3_SYNTH)/engine/doa_engine.v: $(ECO3_SYNTH)/engine.stamp
	@mkdir -p $(@D)
	@printf '$(ECO3_SOURCE)/%s\n' $(ENGINE_RTL) > $(@D)/files.txt
	$(SYNTHESIZE) engine $(@D) $(THREADS) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@sed -n 2,5p $(@D)/results.rpt

$(ECO3_SYNTH)/top/doa_top.v: $(ECO3_SYNTH)/top.stamp
	@mkdir -p $(@D)
	@printf '$(ECO3_SOURCE)/%s\n' $(TOP_RTL) > $(@D)/files.txt
	$(SYNTHESIZE) top $(@D) $(THREADS) $(@D)/files.txt > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@sed -n 2,5p $(@D)/results.rpt

eco3-synth: $(ECO3_SYNTH)/engine/doa_engine.v $(ECO3_SYNTH)/top/doa_top.v

.PHONY: eco3-synth

# Reference model and cases
# The cases of release 1.3 go into tests/cases/wake, tests/cases/peak and
# tests/cases/peak_results. The released folders keep their files.
ECO3_CASES := wake/sequence peak/early peak_results/config peak_results/early

eco3-model-test: $(ECO3_SOURCE)/applied
	$(PYTHON) $(ECO3_SOURCE)/model/test_model.py

# Check that the new tests fail on release 1.2's model, and only they
ECO3_NEW_TESTS := test_empty_beat_carries_the_peak test_wake_holds_64_cycles test_wake_ends_in_off_after_64_cycles \
                  test_loss_of_power_good_in_wake_and_run test_chip_reset_in_wake

eco3-model-test-broken: $(ECO3_SOURCE)/applied $(ECO_SOURCE)/applied
	rm -rf $(ECO3)/model-broken
	mkdir -p $(ECO3)/model-broken
	cp $(ECO_SOURCE)/model/doa_model.py $(ECO3_SOURCE)/model/test_model.py $(ECO3)/model-broken/
	! $(PYTHON) $(ECO3)/model-broken/test_model.py > $(ECO3)/model-broken.log 2>&1
	for test in $(ECO3_NEW_TESTS); do grep -qx "  FAIL $$test" $(ECO3)/model-broken.log || { echo "$$test passed on release 1.2's model"; exit 1; }; done
	test $$(grep -c '^  FAIL' $(ECO3)/model-broken.log) = $(words $(ECO3_NEW_TESTS))
	tail -1 $(ECO3)/model-broken.log
	@echo "eco3-model-test-broken: the $(words $(ECO3_NEW_TESTS)) new tests failed on release 1.2's model, as they must"

eco3-cases: $(ECO3_SOURCE)/applied
	$(PYTHON) $(ECO3_SOURCE)/model/gen_cases.py --out tests/cases $(addprefix --case ,$(ECO3_CASES))

# Check every case folder, released and new, against the patched generator
eco3-cases-check: $(ECO3_SOURCE)/applied
	rm -rf $(ECO3)/cases
	cp -r tests/cases $(ECO3)/cases
	rm -rf $(addprefix $(ECO3)/cases/,$(UNGENERATED_CASE_ROOTS))
	$(PYTHON) $(ECO3_SOURCE)/model/gen_cases.py --check $(ECO3)/cases

# Check that the comparison finds a changed peak, a changed wake stream and a
# folder that it did not write
eco3-cases-check-broken: $(ECO3_SOURCE)/applied
	rm -rf $(ECO3)/cases-broken
	cp -r tests/cases $(ECO3)/cases-broken
	rm -rf $(addprefix $(ECO3)/cases-broken/,$(UNGENERATED_CASE_ROOTS))
	sed -i '1s/.$$/0/' $(ECO3)/cases-broken/peak_results/early/seg0.out.hex
	sed -i '2s/^./1/' $(ECO3)/cases-broken/wake/sequence/seg1.in.hex
	mkdir -p $(ECO3)/cases-broken/peak/extra
	! $(PYTHON) $(ECO3_SOURCE)/model/gen_cases.py --check $(ECO3)/cases-broken > $(ECO3)/cases-broken.log 2>&1
	grep "peak_results/early/seg0.out.hex differs" $(ECO3)/cases-broken.log
	grep "wake/sequence/seg1.in.hex differs" $(ECO3)/cases-broken.log
	grep "peak/extra in" $(ECO3)/cases-broken.log
	@echo "eco3-cases-check-broken: the check failed on the changed copy, as it must"

.PHONY: eco3-model-test eco3-model-test-broken eco3-cases eco3-cases-check eco3-cases-check-broken

# Testbench of the revision
# Every run of the patched bench, as sign-off runs it. The runs that fold in
# a root of release 1.3's cases stream it after their released folder.
ECO3_DESIGN := designs/doa_top-eco3.json
ECO3_BENCH := $(ECO3)/bench
ECO3_RUNS := $(ECO3)/runs
ECO3_BENCH_FILES = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(ECO3_DESIGN)")); print(" ".join(d["files"] + [f for m in d["macros"] for f in m["model"]] + d["bench"]["files"]))')
ECO3_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split()[0].removeprefix("+test=") for p in json.load(open("$(ECO3_DESIGN)"))["bench"]["plusargs"]))')
eco3_plusargs = $(shell $(PYTHON) -c 'import json; print(next(p for p in json.load(open("$(ECO3_DESIGN)"))["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"))')

$(ECO3_BENCH)/Vdoa_tb: $(ECO3_SOURCE)/applied $(ECO3_DESIGN)
	@mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_DEFINES) --top-module doa_tb -Mdir $(@D)/obj -o ../Vdoa_tb $(SIMULATOR_LIBRARY) $(KIT_CELL_MODELS) $(ECO3_BENCH_FILES)

eco3-bench: $(addprefix eco3-bench-,$(ECO3_BENCH_RUNS))

# The runs keep their logs in the revision's own folder
eco3-bench-%: ECO_RUNS = $(ECO3_RUNS)
eco3-bench-%: $(ECO3_BENCH)/Vdoa_tb
	$(call bench_run,$<,$*,$(call eco3_plusargs,$*))

.PHONY: eco3-bench

# Build the patched testbench on release 1.2's RTL
ECO3_BROKEN_BENCH := $(ECO3)/bench-release12
ECO3_BROKEN_FILES = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(ECO_DESIGN)")); e=json.load(open("$(ECO3_DESIGN)")); print(" ".join(d["files"] + [f for m in d["macros"] for f in m["model"]] + e["bench"]["files"]))')

$(ECO3_BROKEN_BENCH)/Vdoa_tb: $(ECO3_SOURCE)/applied $(ECO_SOURCE)/applied $(ECO3_DESIGN)
	@mkdir -p $(@D)
	$(SIMULATOR_BUILD) $(BENCH_DEFINES) --top-module doa_tb -Mdir $(@D)/obj -o ../Vdoa_tb $(SIMULATOR_LIBRARY) $(KIT_CELL_MODELS) $(ECO3_BROKEN_FILES)

# Check that the new cases fail on release 1.2's RTL. Its wake of 16 cycles
# breaks the wake rule at every power-up, so each run may show that too, but
# every other mismatch of early must be an empty beat, and sequence must fail
# the wake cases themselves.
eco3-bench-broken: $(ECO3_BROKEN_BENCH)/Vdoa_tb
	@mkdir -p $(ECO3_RUNS)
	-$< $(call eco3_plusargs,early) > $(ECO3_RUNS)/broken-early.log 2>&1
	! grep -q "BENCH PASS" $(ECO3_RUNS)/broken-early.log
	grep "MISMATCH seg0 burst tag d05.*expected .* empty" $(ECO3_RUNS)/broken-early.log | head -2
	grep "MISMATCH tests/cases/peak/early seg0 burst.*expected .* empty" $(ECO3_RUNS)/broken-early.log | head -2
	! grep "MISMATCH" $(ECO3_RUNS)/broken-early.log | grep -v "the wake holds rst for 64" | grep -v "expected [0-9a-f]* (tag [0-9a-f]* engine 0 empty .*, got [0-9a-f]* (tag [0-9a-f]* engine [0-7] empty"
	-$< $(call eco3_plusargs,sequence) > $(ECO3_RUNS)/broken-sequence.log 2>&1
	! grep -q "BENCH PASS" $(ECO3_RUNS)/broken-sequence.log
	grep "tests/cases/sequence done" $(ECO3_RUNS)/broken-sequence.log
	grep "MISMATCH seg0: pwr_ack rose 16 cycles after the wake's first edge" $(ECO3_RUNS)/broken-sequence.log
	grep "MISMATCH loss in wake cycle 17: pwr_ack rose in a wake that lost pwr_good" $(ECO3_RUNS)/broken-sequence.log
	grep "MISMATCH rail off in wake cycle 40 after pwr_req fell: no fault beat" $(ECO3_RUNS)/broken-sequence.log
	@echo "eco3-bench-broken: release 1.2's RTL fails the empty cells and the wake cases, as it must"

.PHONY: eco3-bench-broken

# Checks of the newest patch set in CI, in one lane because they read one copy
# of the patched sources, which make test builds before the lanes start. The
# bench's runs on the patched RTL are function-top-eco3's, so eco3-bench, which
# adds the power probes, runs with make checks-more as bench does.
ECO3_CI = eco3-model-test+eco3-model-test-broken+eco3-cases-check+eco3-cases-check-broken+eco3-bench-broken
