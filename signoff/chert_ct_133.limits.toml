kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000, as for the 118 MHz grade

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks of the 133 MHz grade, setup uncertainty 3% of each period
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.50
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets by interface
[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["mir_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ports without a budget of their own take the tightest functional one
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# loop delay and sustained frame interval, in core cycles, from the bench's FIGURE lines
[[goal]]
figure = "bench_loop_cycles"
max = 3800

[[goal]]
figure = "bench_frame_cycles"
max = 3800

# the outline of release 1.x, so the grade is pin-compatible: die 1,904.16 x 1,372.14 um
[[goal]]
figure = "die_area_um2"
min = 2612773
max = 2612775
