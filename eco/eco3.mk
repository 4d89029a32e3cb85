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
