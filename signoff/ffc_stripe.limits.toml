# Mahogany-FFC stripe partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 70000                  # ceiling: twice the planned 35,000 of a two-stage partition,
                               # from its trial synthesis (first estimate 17,000)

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
name = ["lane_clk"]
modes = ["func"]
period_ns = 18.513             # 54 MHz +300 ppm
uncertainty_ns = [0.05, 0.741] # hold 50 ps, setup 4% of period

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["lane_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT ELECTRICAL
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# OUTLINE
# Frozen with the RTL: the partition that 52% utilization gives, 1012.32 x 1746.36 um
[[goal]]
figure = "die_area_um2"
max = 1768000.0
