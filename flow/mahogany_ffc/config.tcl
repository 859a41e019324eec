set hard_blocks {ffc_stripe}
set units {}
set unit_fences 0

# SYNTHESIS
set abc_period_ps 8695

# OUTLINE
# Four partitions in a row on the south core edge, and the north strip above them for the top logic.
set die_width 4154.88
set die_height 1890.00
set core_margin_x 9.60
set core_margin_y 7.56
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set partition_south 7.56
set channel 28.80
set partition_keepout 2.0

# PINS
# Lanes 0 and 1 sit above the lane pins of their partitions. Lanes 2 and 3 keep the west-to-east order
# ahead of the output bus and run east in the north strip. The core clock is at the centre of the bus.
set pin_layer(north) Metal4
set pin_layer(south) Metal4
set pin_layer(west) Metal3
set pin_layer(east) Metal3
set pin_groups {
  {north 29.6 239.6 {lane0_clk lane0_rst_n lane0_valid lane0_line lane0_field lane0_data*}}
  {north 1070.72 1280.72 {lane1_clk lane1_rst_n lane1_valid lane1_line lane1_field lane1_data*}}
  {north 1396.24 1606.24 {lane2_clk lane2_rst_n lane2_valid lane2_line lane2_field lane2_data*}}
  {north 1646.24 1856.24 {lane3_clk lane3_rst_n lane3_valid lane3_line lane3_field lane3_data*}}
  {north 1956.24 2072.24 {col_valid col_line col_field col_data[0] col_data[1] col_data[2] col_data[3] col_data[4] col_data[5] col_data[6] col_data[7] col_data[8] col_data[9] col_data[10] col_data[11] col_data[12] col_data[13] col_data[14] col_data[15] col_data[16] col_data[17] col_data[18] col_data[19]}}
  {north 2077.44 2077.44 {core_clk}}
  {north 2082.24 2198.24 {col_data*}}
  {north 2246.24 2746.24 {ahb_hclk ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}}
  {west 1804.26 1824.26 {core_rst_n}}
  {south 809.6 909.6 {scan_in[0] scan_in[1] scan_in[2] scan_out[0] scan_out[1] scan_out[2]}}
  {south 1850.72 1950.72 {scan_in[3] scan_in[4] scan_in[5] scan_out[3] scan_out[4] scan_out[5]}}
  {south 2046.24 2106.24 {test_mode scan_en scan_in[12] scan_in[13] scan_out[12] scan_out[13]}}
  {south 2891.84 2991.84 {scan_in[6] scan_in[7] scan_in[8] scan_out[6] scan_out[7] scan_out[8]}}
  {south 3932.96 4032.96 {scan_in[9] scan_in[10] scan_in[11] scan_out[9] scan_out[10] scan_out[11]}}
}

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

# The partitions' clock pin, held off the tree builder and driven by a trunk of the flow's own
set block_clock core_clk
set repair_clock_nets 0
set trunk_buffer sg13g2_buf_8
set trunk_span 500.0                  ;# largest distance between trunk buffers, um
set trunk_height 20.0                 ;# trunk above the partitions' north edge, um

# Delay chains ahead of the register tree's root and beside early sinks
set register_delay_buffer sg13g2_buf_4
set register_step 0.12                ;# one sg13g2_buf_4 with a short net, slow corner
