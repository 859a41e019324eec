# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 40.0 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 1.6 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

create_clock -name ahb_hclk -period 40.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 1.2 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
set_case_analysis 1 [get_ports test_mode]   ;# test mode, reset synchronizers bypassed from the pins
set_case_analysis 1 [get_ports scan_en]     ;# shift, scan muxes pass the chain

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Every data port gets the tester's 16 ns both ways against its own clock. Chains 3k
# and 3k+1 are partition k's core chains, 3k+2 its lane chain, 12 the top's core chain
# and 13 its fabric chain.
proc shift_budget {outside inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 16.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 16.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

set core_chains {12}
foreach lane {0 1 2 3} {
  set chain [expr {3 * $lane + 2}]
  lappend core_chains [expr {3 * $lane}] [expr {3 * $lane + 1}]
  shift_budget [at_mean_arrival lane${lane}_clk] \
    [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_line lane${lane}_field "scan_in\[$chain\]"]] \
    [get_ports "scan_out\[$chain\]"]
}

set inputs {}
set outputs [get_ports col_*]
foreach chain $core_chains {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
shift_budget [at_mean_arrival core_clk] $inputs $outputs

shift_budget [at_mean_arrival ahb_hclk] \
  [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[13]}] \
  [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out[13]}]

# CORE RESET
# With the synchronizers bypassed the pin resets every core and fabric register and
# the partitions directly. It is held inactive while shifting, so one shift period
# bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# LANE RESETS
# Asynchronous, synchronized or bypassed inside each partition. The top keeps the
# route across the north strip to 4 ns.
foreach lane {0 1 2 3} {
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports lane${lane}_rst_n] -to [get_pins u_stripe${lane}/lane_rst_n]
  set_false_path -hold -from [get_ports lane${lane}_rst_n]
}

# FABRIC RESET INTO THE CORE
# In test mode ahb_hresetn clears the core side of both handshakes directly. It gets
# the 16 ns outside budget plus one shift period.
set_max_delay 56.0 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# SETTINGS HANDSHAKE, FABRIC TO CORE
# Toggles into two-flop synchronizers and a word held stable between toggles, each
# bounded by one period of the receiving clock.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_settings_handshake.request*] -to [get_pins u_settings_handshake.u_request_sync.g_stage[0].u_flop/D]
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_settings_handshake.acknowledge*] -to [get_pins u_settings_handshake.u_acknowledge_sync.g_stage[0].u_flop/D]
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_settings_handshake.hold*] -to [get_cells u_settings_handshake.target_data*]
set_false_path -hold -from [get_cells {u_settings_handshake.request* u_settings_handshake.hold*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_settings_handshake.acknowledge*] -to [get_clocks ahb_hclk]

# REPORT HANDSHAKE, CORE TO FABRIC
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_report_handshake.request*] -to [get_pins u_report_handshake.u_request_sync.g_stage[0].u_flop/D]
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_report_handshake.acknowledge*] -to [get_pins u_report_handshake.u_acknowledge_sync.g_stage[0].u_flop/D]
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_report_handshake.hold*] -to [get_cells u_report_handshake.target_data*]
set_false_path -hold -from [get_cells {u_report_handshake.request* u_report_handshake.hold*}] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_cells u_report_handshake.acknowledge*] -to [get_clocks core_clk]
