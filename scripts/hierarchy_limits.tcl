# CLOCK TREES
# Clock name pattern, then the largest insertion delay and the flip-flop skew in ns.
set clock_limits {
  core_clk  {5.1 0.8}
  lane*_clk {4.6 0.5}
}

# Shares of the core clock's 0.8 ns of flip-flop skew, derived in the specification
set core_clock core_clk
set partition_clock core_clk
set skew_shares {partition 0.70 trunk 0.10 registers 0.00}

# GRAY POINTERS
set gray_delay_limit 6.0
set gray_spread_limit 1.0

# PARTITION UTILIZATION
# The specification gives 52% in partitions without a tolerance, so what rounds to 52% passes.
set utilization_above 0.005
set utilization_below 0.005
