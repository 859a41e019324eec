# USEFUL SKEW
# Registers whose clock goes through this many sg13g2_buf_2 of their own, after the tree is built.
# Stage 2's out_value drives the pixel port, so it takes one buffer, within the port skew limit.
# A ? stands for each bracket of the names.
set useful_skew {
  g_stage?2?.u_stage.p_base?0?*_reg 2
  g_stage?2?.u_stage.p_reserve*_reg 2
  g_stage?2?.u_stage.out_value*_reg 1
}
