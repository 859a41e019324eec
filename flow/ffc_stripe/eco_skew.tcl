# Added on the routed tree by the ECO, within the span of the partition's latest flip-flops.
# In run clean-2.1 stage 1's out_value missed setup from the detector by 0.225 ns on the kit's
# Liberty (0.045 ns at sign-off), while the paths that it launches had 0.236 ns.
# In run fix-2.1, on the kit's Liberty and sign-off's extraction at slow, the registers below missed
# setup at their D pins while the paths that they launch had at least this much:
#   stage 1 p_base[0]: D down to -0.030 ns, Q at least 0.558 ns (no ECO skew before);
#   stage 2 p_base[0]: D down to -0.034 ns, Q at least 0.183 ns (one buffer before);
#   stage 2 p_reserve: D down to -0.054 ns, Q at least 7.0 ns.
# With those, run x23 (the same routed partition) read -0.020 ns after the round at stage 2's
# moved[0][49], +0.009 ns at moved[0][39] and +0.055 ns at moved[0][50], whose paths had at least
# 1.1 ns. With those three as well, run x24 read -0.004 to +0.07 ns after the round at stage 2's
# p_base[0], moved[0][39], [49] and [50] and p_reserve[8] and [10], every endpoint of the partition
# under +0.12 ns. Each takes one buffer more. The clock of stage 2's p_base[0] then arrives about
# 0.1 ns after p_reserve, the latest before, and the partition's span grows from 0.63 to about
# 0.68 ns of the core clock's 0.8 ns.
set eco_useful_skew {
  g_stage?1?.u_stage.p_base?0?*_reg 1
  g_stage?2?.u_stage.p_base?0?*_reg 3
  g_stage?2?.u_stage.p_reserve?[0-79]?_reg 1
  g_stage?2?.u_stage.p_reserve?11?_reg 1
  g_stage?2?.u_stage.p_reserve?8?_reg 2
  g_stage?2?.u_stage.p_reserve?10?_reg 2
  g_stage?2?.u_stage.moved?0??39?_reg 2
  g_stage?2?.u_stage.moved?0??49?_reg 2
  g_stage?2?.u_stage.moved?0??50?_reg 2
  g_stage?2?.u_stage.loop_move*_reg 1
  g_stage?1?.u_stage.out_value*_reg 2
}
