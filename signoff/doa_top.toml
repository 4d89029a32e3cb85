# Nizwa-DOA top
include = ["signoff/doa_top.limits.toml", "signoff/products/doa_top.$variant.toml"]
design = "$design"

# the design of the specification, or -D variant=compact
[vars]
variant = "specification"

[files]
synth = "$build/synth/top/doa_top.v"
def = "$build/top/final.def"
gds = "$build/top/final.gds"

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
lef = "$build/engine_be/doa_engine.lef"
gds = "$build/engine_be/final.gds"
lib = { slow = "$build/engine_be/doa_engine_ss.lib", typical = "$build/engine_be/doa_engine_tt.lib", fast = "$build/engine_be/doa_engine_ff.lib" }
report = "$engine_signoff/report.json"
