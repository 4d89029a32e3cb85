# Nizwa-DOA engine partition, ECO revision 3 (release 1.3's change request)
include = ["signoff/doa_engine.limits.toml"]
name = "doa_engine-eco3"
design = "designs/doa_engine-eco3.json"

[vars]
build = "build"

# the patched RTL's own synthesis is the reference for equivalence
[files]
synth = "$build/eco3/synth/engine/doa_engine.v"
def = "$build/eco3/engine_be/final.def"
gds = "$build/eco3/engine_be/final.gds"

# The start is eco2 of the same run. Only connections change: the base
# layers keep every cell, fill included, in its place. The change is routed
# on M2 to M6 and reaches its pins by V1 vias, whose landing pads are on
# M1, so the layers held are those above M6, where the engine has no wires.
[frozen]
start = "$build/eco2/engine_be/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V0", "M7", "V7", "M8", "V8", "M9"]

# Within 5 ps of eco1's sign-off (run 029: setup +25.0 ps, hold +11.7 ps),
# so that eco2 and eco3 together lose no more than that
[[goal]]
figure = "setup_slack_ns"
min = 0.0200

[[goal]]
figure = "hold_slack_ns"
min = 0.0067

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change's own logic changes the pins of 36 nets, and the route holds
# every other net
[[goal]]
figure = "nets_rerouted"
max = 36

[[mode]]
name = "func"
sdc = ["constraints/doa_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doa_engine.shift.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/doa_engine.standby.sdc"]

# load inputs from a station flop across the channel, results through the clamps
[[timing.port]]
name = ["*"]
modes = ["func", "standby"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 40.0]

# every port during scan shift at 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# station drivers and clamp loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement, so scan_out is tied low in the RTL"

# Every SRAM counts as 1.5 mW in the IR analysis, as the specification says;
# the rest of the power comes from the workload's matched-filter passes.
[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
