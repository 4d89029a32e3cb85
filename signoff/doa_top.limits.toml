# Nizwa-DOA top: the specification's limits
kind = "block"
kit = "asap7"

# the planned 12,000 cells of the top logic
cells = 12000

[limits]
# 3% at 1.25 times the heaviest load is 2.4% at the workload's load,
# shared as 0.4% inside the engine and 2.0% in the top, on VDD and VDD_AE
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func", "standby"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ingress stream from the range-Doppler processor, across the die
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "standby"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# target stream to the adjacent tracking DSP
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "standby"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# power request and acknowledge
[[timing.port]]
name = ["pwr_req", "pwr_ack"]
modes = ["func", "standby"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port during scan shift at 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# outside drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# eight-target cell at 4 lanes, from the workload run's FIGURE cell_cycles
[[goal]]
figure = "bench_cell_cycles"
max = 25700

# die outline from the frozen engine outline, channels of 12 um at most and the spine
[[goal]]
figure = "die_area_um2"
max = 198930
