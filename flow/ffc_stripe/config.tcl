set hard_blocks {}

# SYNTHESIS
set abc_period_ps 8695

# OUTLINE
set die_width 997.92
set die_height 1719.90
set core_margin_x 9.60
set core_margin_y 7.56

# SRAM COLUMN
# Units from south to north, each with its own SRAM on the core's west edge and an interface band
# on the side that its pins face. The detector's SRAM stands on the core's south edge facing north,
# so the detector's band meets stage 1's and the pixel stream from the detector into stage 1 crosses
# no SRAM. Each stage's SRAM faces south onto its band below it.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set units {u_detector g_stage[1].u_stage g_stage[2].u_stage}
set sram_facing {north south south}
# The north band is at least this deep. At 155 um on release 2.0's outline its logic stood at 65.1%
# after placement, over the fences' 65% (run stripe-n). 170 um left the interface bands 1.0 um of
# spare height, less than synthesis moves from one netlist to the next, so the band is 44 rows.
set north_band 166.32
set minimum_band 40.0
set sram_keepout 6.0
set unit_density_limit 0.65
set unit_fences 1
set growth 1.333
set utilization_target 0.52

# PINS
# Each group is an edge, a span along it in um from the west or south corner, and the port patterns in order.
# The exchange ports stand at the same heights on both edges, so neighbouring partitions meet straight across.
set pin_layer(north) Metal4
set pin_layer(south) Metal4
set pin_layer(west) Metal3
set pin_layer(east) Metal3
set pin_groups {
  {north 20 230 {lane_clk lane_rst_n lane_valid lane_line lane_field lane_data*}}
  {north 470 490 {core_clk core_rst_n}}
  {north 520 640 {boundary_west boundary_east cfg_threshold_h* cfg_threshold_v*}}
  {north 660 730 {line_ready line_first line_release line_flush buffer_flush err_*}}
  {north 790 960 {out_valid out_line out_field out_row* out_pixel*}}
  {west 1545 1645 {xchg_west_out_valid xchg_west_out* xchg_west_in_valid xchg_west_in*}}
  {east 1545 1645 {xchg_east_in_valid xchg_east_in* xchg_east_out_valid xchg_east_out*}}
  {south 800 900 {test_mode scan_en scan_in* scan_out*}}
}

# SCAN
# Chain index and the clock of its flops
set scan_chains {0 core_clk 1 core_clk 2 lane_clk}

# ROUTING
set signal_layers Metal2-Metal5

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# The SRAMs take core_clk from a buffer of the tree this many levels above the leaves.
set sram_clock core_clk
# Clock pins that drive their tree through a buffer beside the pin
set clock_port_buffers {core_clk}
set sram_tap_lift 2
