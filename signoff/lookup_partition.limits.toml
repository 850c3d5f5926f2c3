kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Outline frozen with the RTL: 111.24 x 164.70 um, 53.7% utilization routed
[[goal]]
figure = "die_area_um2"
max = 18330
