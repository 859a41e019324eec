# Added on the routed tree by the ECO, within the span of the partition's latest flip-flops.
# In run clean-2.1 stage 1's out_value missed setup from the detector by 0.225 ns on the kit's
# Liberty (0.045 ns at sign-off), while the paths that it launches had 0.236 ns.
set eco_useful_skew {
  g_stage?2?.u_stage.p_base?0?*_reg 1
  g_stage?2?.u_stage.loop_move*_reg 1
  g_stage?1?.u_stage.out_value*_reg 2
}
