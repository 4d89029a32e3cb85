# Nizwa-DOA engine partition: the specification's limits
kind = "block"
kit = "asap7"

# the planned 26,000 cells of one engine
cells = 26000

[limits]
# 3% at 1.25 times the heaviest load is 2.4% at the workload's load,
# shared as 0.4% inside the engine and 2.0% in the top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# engine outline that 54% utilization gives, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 18984
