# Mahogany-FFC top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                  # ceiling: twice the top-level estimate of 10,000

[limits]
ir_drop_pct = 1.5              # this level's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3% of period

[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 18.513             # 54 MHz +300 ppm
uncertainty_ns = [0.05, 0.741] # hold 50 ps, setup 4% of period

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.6]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["lane*_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# LANE INPUTS
# Launched on the lane clock's rising edge, changing at the pins 2.0 to 9.3 ns after it
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [2.0, 9.3]
against = "pin"

# COLUMN-DRIVER OUTPUT
[[timing.port]]
name = ["col_*"]
modes = ["func"]
output_ns = [-0.5, 4.3]        # output delay 4.3 ns, hold 0.5 ns

# AHB-LITE
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# PORT ELECTRICAL
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
# One pixel per core cycle in each of the four stripes
[[goal]]
figure = "bench_mpixel_per_s"
min = 460.0

# OUTLINE
# Frozen with the RTL: 4154.88 x 1890.00 um, four partitions at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7853000.0
