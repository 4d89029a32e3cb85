# Engine of the derivative compact
name = "doa_engine-compact"

[vars]
build = "build/compact"
# the top around the engine with the 64-cycle wake
design = "designs/doa_engine-compact.json"

# narrower outline, stated as a site count in flow/engine/outline-compact.tcl
[[goal]]
figure = "die_area_um2"
max = 16500
