# ECO revision 1: the dynamic-range stop
# The frozen design's sources stay as released. The patches in eco/ are
# applied to a copy, from which the revision is synthesized and simulated.
ECO := $(BUILD)/eco1
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb

$(ECO)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

# Apply every patch to a fresh copy
$(ECO_SOURCE)/applied: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_SOURCE)/applied

.PHONY: eco-source

# Synthesize the patched RTL
# Each netlist is the reference for equivalence and the source of the new
# logic that the ECO copies into the routed databases.
ECO_SYNTH := $(ECO)/synth

$(ECO_SYNTH)/%.stamp: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(ECO)/source.stamp tools/synth.tcl constraints/doa_$*.*.sdc)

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

include eco/bench.mk
