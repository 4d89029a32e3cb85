# Nizwa-DOA top, revision eco2 (release 1.2's design with spare cells), on the eco2 engine
include = ["signoff/doa_top.limits.toml", "signoff/doa_top.power.toml"]
name = "doa_top-eco2"
design = "designs/doa_top-eco1.json"

[vars]
build = "build"
engine_signoff = "build/signoff/doa_engine-eco2"

# The RTL is release 1.2's, so its synthesis stays the reference
[files]
synth = "$build/eco1/synth/top/doa_top.v"
def = "$build/eco2/top/final.def"
gds = "$build/eco2/top/final.gds"

# The start is eco1 of the same run. Ports, pins, their order, the outline
# and every start cell's place are kept. The spare groups along the spine,
# their tie cells and any delay cells on the spares' scan links are new
# cells on free sites, where they replace fill.
[frozen]
start = "$build/eco1/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Within 2 ps of eco1's sign-off (run 029: setup +36.6 ps, hold +5.2 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.0345

[[goal]]
figure = "hold_slack_ns"
min = 0.0032

# Bounds from the plan: 18 groups of 21 cells and at most 8 delay cells
# on the spares' scan links. No start cell is removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 386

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
lef = "$build/eco2/engine_be/doa_engine.lef"
gds = "$build/eco2/engine_be/final.gds"
lib = { slow = "$build/eco2/engine_be/doa_engine_ss.lib", typical = "$build/eco2/engine_be/doa_engine_tt.lib", fast = "$build/eco2/engine_be/doa_engine_ff.lib" }
report = "$engine_signoff/report.json"
