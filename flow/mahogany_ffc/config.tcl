set hard_blocks {ffc_stripe}
set units {}
set unit_fences 0

# SYNTHESIS
set abc_period_ps 8695

# OUTLINE
# Four partitions in a row on the south core edge, and the north strip above them for the top logic.
# The partition's outline is derived in doc/specification.rst (Outline) and set in its config.tcl.
# The top takes it from there: four partitions, three channels and the core margins across, and the
# partition, the north strip and the margins up, rounded to whole rows.
proc partition_setting { name } {
  set file [open $::env(FLOW_DIR)/ffc_stripe/config.tcl]
  set text [read $file]
  close $file
  if { ![regexp -line "^set $name (\\S+)" $text -> value] } {
    error "flow/ffc_stripe/config.tcl sets no $name"
  }
  return $value
}
set partition_width [partition_setting die_width]
set partition_height [partition_setting die_height]
set core_margin_x 9.60
set core_margin_y 7.56
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set partition_south 7.56
set channel 28.80
set partition_keepout 2.0
set north_strip 128.52
set die_width [format %.2f [expr {4 * $partition_width + 3 * $channel + 2 * $core_margin_x}]]
set die_height [format %.2f [expr {3.78 * round(($partition_height + $partition_south + $north_strip \
  + $core_margin_y) / 3.78)}]]

# PINS
# Lanes 0 and 1 sit above the lane pins of their partitions. Lanes 2 and 3 keep the west-to-east order
# ahead of the output bus and run east in the north strip. The core clock is at the centre of the bus.
set pin_layer(north) Metal4
set pin_layer(south) Metal4
set pin_layer(west) Metal3
set pin_layer(east) Metal3
# Positions are offsets from a partition's west edge (the lane and scan pins that sit above and
# below its own) or from the core clock pin at the centre of the north edge.
set partition_pitch [expr {$partition_width + $channel}]
set centre [expr {$die_width / 2.0}]
proc over { partition offset } {
  return [format %.2f [expr {$::core_margin_x + $partition * $::partition_pitch + $offset}]]
}
proc from_centre { offset } {
  return [format %.2f [expr {$::centre + $offset}]]
}
set pin_groups [subst {
  {north [over 0 20] [over 0 230] {lane0_clk lane0_rst_n lane0_valid lane0_line lane0_field lane0_data*}}
  {north [over 1 20] [over 1 230] {lane1_clk lane1_rst_n lane1_valid lane1_line lane1_field lane1_data*}}
  {north [from_centre -681.2] [from_centre -471.2] {lane2_clk lane2_rst_n lane2_valid lane2_line lane2_field lane2_data*}}
  {north [from_centre -431.2] [from_centre -221.2] {lane3_clk lane3_rst_n lane3_valid lane3_line lane3_field lane3_data*}}
  {north [from_centre -121.2] [from_centre -5.2] {col_valid col_line col_field col_data\[0\] col_data\[1\] col_data\[2\] col_data\[3\] col_data\[4\] col_data\[5\] col_data\[6\] col_data\[7\] col_data\[8\] col_data\[9\] col_data\[10\] col_data\[11\] col_data\[12\] col_data\[13\] col_data\[14\] col_data\[15\] col_data\[16\] col_data\[17\] col_data\[18\] col_data\[19\]}}
  {north [from_centre 0] [from_centre 0] {core_clk}}
  {north [from_centre 4.8] [from_centre 120.8] {col_data*}}
  {north [from_centre 168.8] [from_centre 668.8] {ahb_hclk ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}}
  {west [format %.2f [expr {$die_height - 85.74}]] [format %.2f [expr {$die_height - 65.74}]] {core_rst_n}}
  {south [over 0 800] [over 0 900] {scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_out\[0\] scan_out\[1\] scan_out\[2\]}}
  {south [over 1 800] [over 1 900] {scan_in\[3\] scan_in\[4\] scan_in\[5\] scan_out\[3\] scan_out\[4\] scan_out\[5\]}}
  {south [from_centre -31.2] [from_centre 28.8] {test_mode scan_en scan_in\[12\] scan_in\[13\] scan_out\[12\] scan_out\[13\]}}
  {south [over 2 800] [over 2 900] {scan_in\[6\] scan_in\[7\] scan_in\[8\] scan_out\[6\] scan_out\[7\] scan_out\[8\]}}
  {south [over 3 800] [over 3 900] {scan_in\[9\] scan_in\[10\] scan_in\[11\] scan_out\[9\] scan_out\[10\] scan_out\[11\]}}
}]

# SCAN
# Chain index and the clock of its flops. Chains 0 to 11 pass through the partitions.
set scan_chains {12 core_clk 13 ahb_hclk}

# ROUTING
set signal_layers Metal2-Metal5

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# Delay of one sg13g2_buf_4 of the partition trunk with its short net, slow corner
set trunk_step 0.12
set clock_port_buffers {}
set trunk_sink_buffer sg13g2_buf_4

# The partitions' clock pin, held off the tree builder and driven by a trunk of the flow's own. The trunk
# keeps sg13g2_buf_16, which brings the partition pins 0.1 ns earlier than sg13g2_buf_8 (run top-trunk16),
# since the top's registers and the column-driver outputs follow the partitions' latency.
set block_clock core_clk
set repair_clock_nets 0
set trunk_buffer sg13g2_buf_16
set trunk_span 500.0                  ;# largest distance between trunk buffers, um
set trunk_height 20.0                 ;# trunk above the partitions' north edge, um

# Delay chains ahead of the register tree's root and beside early sinks
set register_delay_buffer sg13g2_buf_4
set register_step 0.12                ;# one sg13g2_buf_4 with a short net, slow corner
# One sg13g2_buf_4 ahead of a partition's clock pin, which drives the partition's port buffer: in run
# fix-2.1 the ECO put one ahead of stripe 0, 0.07 ns early against the step of 0.12 ns, and moved its
# flip-flops from 0.026 ns before stripe 1's to 0.135 ns after them (0.161 ns), so the partitions'
# clock entries spread over 0.117 ns.
set block_pin_step 0.16
