# CLOCK TREES
# Clock name pattern, then the largest insertion delay and the flip-flop skew in ns.
set clock_limits {
  core_clk  {5.1 0.8}
  lane*_clk {4.6 0.5}
}

# GRAY POINTERS
set gray_delay_limit 6.0
set gray_spread_limit 1.0

# PARTITION UTILIZATION
# The specification gives 52% in partitions without a tolerance. We accept 2 points above,
# where routing starts to suffer, and 5 below.
set utilization_above 0.02
set utilization_below 0.05
