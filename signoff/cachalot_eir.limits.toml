kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.port]]
name = ["req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
against = "pin"

[[goal]]
figure = "bench_pipe_mpps"
min = 1190.48

# Largest 5:1 outline around eight frozen partitions with 12 um plain channels
[[goal]]
figure = "die_area_um2"
max = 200000
