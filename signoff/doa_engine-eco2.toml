# Nizwa-DOA engine partition, revision eco2 (release 1.2's design with spare cells)
include = ["signoff/doa_engine.limits.toml"]
name = "doa_engine-eco2"
design = "designs/doa_engine-eco1.json"

[vars]
build = "build"

# The RTL is release 1.2's, so its synthesis stays the reference
[files]
synth = "$build/eco1/synth/engine/doa_engine.v"
def = "$build/eco2/engine_be/final.def"
gds = "$build/eco2/engine_be/final.gds"

# The start is eco1 of the same run. Ports, pins, their order, the outline
# and every start cell's place are kept. The spare groups, their tie cells
# and any delay cells on the spares' scan links are new cells on free sites,
# where they replace fill.
[frozen]
start = "$build/eco1/engine_be/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Within 2 ps of eco1's sign-off (run 029: setup +25.0 ps, hold +11.7 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.0230

[[goal]]
figure = "hold_slack_ns"
min = 0.0097

# Bounds from the plan: 23 groups of 21 cells and at most 8 delay cells
# on the spares' scan links. No start cell is removed, resized or moved.
# The nets that change pins are the groups' tie nets, the spare flops'
# leaves, scan enables and chain links.
[[goal]]
figure = "cells_added"
max = 491

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
