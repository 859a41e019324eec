# NETS ROUTED AGAIN
# In run stripe-p this net left a Metal2 notch of 0.2099 um (M2.b, 0.21 um) where a 5 nm jog joined
# an off-track pin access to its via at (226.56, 1164.91).
set reroute_nets {
  g_stage[2].u_stage._9463_
}
