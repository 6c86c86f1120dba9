kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CROSSINGS
# The bound on every crossing stays below the faster clock's period, as at 115 MHz.
[timing]
max_delay_ns = 7.0

# 133 MHZ GRADE
# Only the core clock is faster. The MAC clock follows the line rate and the register
# port the chip, so their periods and budgets are those of the 115 MHz block.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 9.411
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "mac0_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mac1_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

# The fabric keeps half the core period outside the block.
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_frame_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_alloc_frame_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_max_steer_latency_cycles"
max = 9

# OUTLINE OF THE 115 MHZ BLOCK
# The grade drops into the same place in the chip.
[[goal]]
figure = "die_area_um2"
max = 4948377
