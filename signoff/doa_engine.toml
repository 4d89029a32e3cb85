# Nizwa-DOA engine partition
include = ["signoff/doa_engine.limits.toml", "signoff/products/doa_engine.$variant.toml"]
design = "$design"

# the design of the specification, or -D variant=compact
[vars]
variant = "specification"

[files]
synth = "$build/synth/engine/doa_engine.v"
def = "$build/engine_be/final.def"
gds = "$build/engine_be/final.gds"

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
