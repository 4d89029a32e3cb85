# Nizwa-DOA engine partition, ECO revision 1 (the dynamic-range stop)
include = ["signoff/doa_engine.limits.toml", "signoff/doa_engine-eco1.removed.toml"]
name = "doa_engine-eco1"
design = "designs/doa_engine-eco1.json"

[vars]
build = "build"

# the patched RTL's own synthesis is the reference for equivalence
[files]
synth = "$build/eco1/synth/engine/doa_engine.v"
def = "$build/eco1/engine_be/final.def"
gds = "$build/eco1/engine_be/final.gds"

# The start is the frozen engine of the same run. Ports, pins, their order,
# the outline and every start cell's place are kept. The ECO removes the
# logic that the patch leaves without loads, and takes the fill out and puts
# it back around the new cells.
[frozen]
start = "$build/engine_be/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Within 5 ps of the frozen engine's sign-off (run 024: setup +25.1 ps,
# hold +11.8 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.0201

[[goal]]
figure = "hold_slack_ns"
min = 0.0068

# Bounds on the ECO from its own logic
# The plan adds 512 cells (84 scan flops, 136 hold multiplexer cells and
# 292 gates copied from the patched netlist) and sweeps 155; repair of the
# new logic adds about 100 buffers and sizes none of the start cells. About
# 1,050 nets change pins, and the router moves some of their neighbours.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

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
