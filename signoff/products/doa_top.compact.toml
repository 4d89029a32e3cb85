# Top of the derivative compact
name = "doa_top-compact"
include = "signoff/doa_top-compact.power.toml"

[vars]
build = "build/compact"
# the sequencer and testbench with the 64-cycle wake
design = "designs/doa_top-compact.json"
engine_signoff = "build/compact/signoff/doa_engine-compact"

# the die that the compact engine's outline gives
[[goal]]
figure = "die_area_um2"
max = 175000
