# Nizwa-DOA top, ECO revision 1 (the dynamic-range stop and the 64-cycle wake), on the ECO engine
include = ["signoff/doa_top.limits.toml", "signoff/doa_top.power.toml", "signoff/doa_top-eco1.removed.toml"]
name = "doa_top-eco1"
design = "designs/doa_top-eco1.json"

[vars]
build = "build"
engine_signoff = "build/signoff/doa_engine-eco1"

# the patched RTL's own synthesis is the reference for equivalence
[files]
synth = "$build/eco1/synth/top/doa_top.v"
def = "$build/eco1/top/final.def"
gds = "$build/eco1/top/final.gds"

# The start is the frozen top of the same run. Ports, pins, their order, the
# outline and every start cell's place are kept.
[frozen]
start = "$build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Within 5 ps of the frozen top's sign-off (run 024: setup +36.7 ps,
# hold +6.0 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.0317

[[goal]]
figure = "hold_slack_ns"
min = 0.0010

# Bounds on the ECO from its own logic
# The plan adds 63 cells (8 scan flops of dynamic_range, the two flops of
# wake_count[5:4] and 53 gates) and sweeps 26, since synthesis of the
# patched sequencer restructures its next-state logic; repair of the new
# logic adds about 30 buffers. About 160 nets change pins, and the router
# moves some of their neighbours.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/doa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doa_top.shift.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/doa_top.standby.sdc"]

# scan ports in functional use, where scan_en holds them idle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "standby"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
reason = "the top's scan flops are swapped in and stitched in layout, with the engine chains between its own"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "standby"]
reason = "chip reset from an outside pin, taken through sync_2ff in the top"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
modes = ["func", "standby"]
reason = "power-good from the regulator, taken through sync_2ff in the sequencer"

# The engine partition, hardened and placed eight times
[[macro]]
name = "doa_engine"
lef = "$build/eco1/engine_be/doa_engine.lef"
gds = "$build/eco1/engine_be/final.gds"
lib = { slow = "$build/eco1/engine_be/doa_engine_ss.lib", typical = "$build/eco1/engine_be/doa_engine_tt.lib", fast = "$build/eco1/engine_be/doa_engine_ff.lib" }
report = "$engine_signoff/report.json"
