# Nizwa-DOA top, ECO revision 3 (release 1.3's change request), on the revision's engine
include = ["signoff/doa_top.limits.toml", "signoff/doa_top.power.toml"]
name = "doa_top-eco3"
design = "designs/doa_top-eco3.json"

[vars]
build = "build"
engine_signoff = "build/signoff/doa_engine-eco3"

# the patched RTL's own synthesis is the reference for equivalence
[files]
synth = "$build/eco3/synth/top/doa_top.v"
def = "$build/eco3/top/final.def"
gds = "$build/eco3/top/final.gds"

# The start is eco2 of the same run. Only connections change: the base
# layers keep every cell, fill included, in its place, and the layers that
# the change does not route on keep their wires. The spare flops that the
# change uses take the names of their registers, so that equivalence pairs
# them, and the renamed cells keep their masters and places.
[frozen]
start = "$build/eco2/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V0", "V7", "M8", "V8", "M9"]
except = ["spare_g10_flop1", "spare_g10_flop0"]
reason = "The two spare flops that the change uses are renamed to their registers, u_power.wake_count[4] and [5], so that equivalence pairs them. Each keeps its master and place, which base_layers confirms, so the start cell under its spare name is gone only by name."

# Within 5 ps of eco1's sign-off (run 029: setup +36.6 ps, hold +5.2 ps),
# so that eco2 and eco3 together lose no more than that
[[goal]]
figure = "setup_slack_ns"
min = 0.0315

[[goal]]
figure = "hold_slack_ns"
min = 0.0002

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

# The change's own logic changes the pins of 89 nets, and the route holds
# every other net
[[goal]]
figure = "nets_rerouted"
max = 89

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
lef = "$build/eco3/engine_be/doa_engine.lef"
gds = "$build/eco3/engine_be/final.gds"
lib = { slow = "$build/eco3/engine_be/doa_engine_ss.lib", typical = "$build/eco3/engine_be/doa_engine_tt.lib", fast = "$build/eco3/engine_be/doa_engine_ff.lib" }
report = "$engine_signoff/report.json"
