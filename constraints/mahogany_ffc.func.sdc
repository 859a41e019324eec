# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 18.513 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 0.741 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

create_clock -name ahb_hclk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_hclk]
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
# Both are held at 0 for sign-off only. The flow leaves them free so that placement
# and repair also see the scan shift paths, and bounds them at the end of this file.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]   ;# functional mode, reset synchronizers in use
  set_case_analysis 0 [get_ports scan_en]     ;# functional mode, scan muxes and clock gates follow the logic
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# LANES
# Each lane word is timed at the pins against its own lane clock, as the receiver launches it.
foreach lane {0 1 2 3} {
  set inputs [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_line lane${lane}_field]]
  set_input_delay -clock lane${lane}_clk -max 9.3 $inputs
  set_input_delay -clock lane${lane}_clk -min 2.0 $inputs
}

# COLUMN DRIVERS
set outside [at_mean_arrival core_clk]
set outputs [get_ports col_*]
set_output_delay {*}$outside -max 4.3 $outputs
set_output_delay {*}$outside -min -0.5 $outputs

# AHB-LITE
set outside [at_mean_arrival ahb_hclk]
set inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$outside -max 9.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 9.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# SCAN PORTS
# Idle in this mode. Each keeps its chain's clock and a nominal 2 ns outside, so every
# path stays timed. Chains 3k and 3k+1 are partition k's core chains, 3k+2 its lane
# chain, 12 the top's core chain and 13 its fabric chain.
proc idle_budget {outside inputs outputs} {
  set_input_delay {*}$outside -max 2.0 $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max 2.0 $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}

set core_chains {12}
foreach lane {0 1 2 3} {
  set chain [expr {3 * $lane + 2}]
  lappend core_chains [expr {3 * $lane}] [expr {3 * $lane + 1}]
  idle_budget [at_mean_arrival lane${lane}_clk] [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}

set inputs {}
set outputs {}
foreach chain $core_chains {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
idle_budget [at_mean_arrival core_clk] $inputs $outputs

idle_budget [at_mean_arrival ahb_hclk] [get_ports {scan_in[13]}] [get_ports {scan_out[13]}]

# CORE RESET
# Asynchronous at the pin. Assertion must reach the core's reset synchronizer and the
# fabric's synchronizer of the core reset within one period of their clocks.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.u_*/RESET_B]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset_fabric_sync.g_stage[0].u_flop/D}]
set_false_path -hold -from [get_ports core_rst_n]

# PARTITION CORE RESET INTO THE LANE SIDE
# Each partition also takes its core reset into the reset synchronizer on the lane side
# of its elastic buffer, which releases it on the lane clock. The partition's view shows
# that as a lane-clock check. One core period bounds the fan-out register's path there.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells partition_reset_fanout*] -through [get_pins u_stripe*/core_rst_n] -to [get_clocks lane*_clk]
set_false_path -hold -from [get_cells partition_reset_fanout*] -through [get_pins u_stripe*/core_rst_n] -to [get_clocks lane*_clk]

# LANE RESETS
# Asynchronous, synchronized inside each partition. The partition bounds its own
# part from the pin, and the top keeps the route across the north strip to 4 ns.
foreach lane {0 1 2 3} {
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports lane${lane}_rst_n] -to [get_pins u_stripe${lane}/lane_rst_n]
  set_false_path -hold -from [get_ports lane${lane}_rst_n]
}

# FABRIC RESET INTO THE CORE
# ahb_hresetn is timed as an AHB-Lite input inside its own domain. Its paths into the
# core domain (the synchronizer here, the core side of both handshakes while the flow
# leaves test_mode free) get the 9.0 ns outside budget plus one core period, far
# inside the reset's minimum low time of three fabric cycles.
set_max_delay 17.695 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# SETTINGS HANDSHAKE, FABRIC TO CORE
# Request and acknowledge are single-bit toggles into two-flop synchronizers, bounded
# by one period of the receiving clock. The held word is stable from one toggle to the
# next, so one core period gets it to the core copy before the request is seen.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells u_settings_handshake.request*] -to [get_pins u_settings_handshake.u_request_sync.g_stage[0].u_flop/D]
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_settings_handshake.acknowledge*] -to [get_pins u_settings_handshake.u_acknowledge_sync.g_stage[0].u_flop/D]
set_max_delay 8.695 -ignore_clock_latency -from [get_cells u_settings_handshake.hold*] -to [get_cells u_settings_handshake.target_data*]
set_false_path -hold -from [get_cells {u_settings_handshake.request* u_settings_handshake.hold*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_settings_handshake.acknowledge*] -to [get_clocks ahb_hclk]

# REPORT HANDSHAKE, CORE TO FABRIC
# Same scheme the other way, bounded by one fabric period.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_report_handshake.request*] -to [get_pins u_report_handshake.u_request_sync.g_stage[0].u_flop/D]
set_max_delay 8.695 -ignore_clock_latency -from [get_cells u_report_handshake.acknowledge*] -to [get_pins u_report_handshake.u_acknowledge_sync.g_stage[0].u_flop/D]
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_report_handshake.hold*] -to [get_cells u_report_handshake.target_data*]
set_false_path -hold -from [get_cells {u_report_handshake.request* u_report_handshake.hold*}] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_cells u_report_handshake.acknowledge*] -to [get_clocks core_clk]

# FREE TEST CONTROLS IN THE FLOW
# With test_mode and scan_en free, both and the reset pins reach registers and
# partition pins of several clocks. Each gets a clock so that check_setup counts its
# ends as constrained, and one core period bounds every path from it, which keeps
# the fan-out buffered.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay 0.0 -clock core_clk [get_ports {test_mode scan_en core_rst_n}]
  foreach lane {0 1 2 3} {
    set_input_delay 0.0 -clock lane${lane}_clk [get_ports lane${lane}_rst_n]
  }
  set_max_delay 8.695 -ignore_clock_latency -from [get_ports {test_mode scan_en core_rst_n lane*_rst_n}]
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# LANE INPUT HOLD IN THE FLOW
# In shift mode the lane inputs have no minimum delay after the mean arrival of their
# clock, and the partition's view keeps the hold check of the lane capture, which sits
# about 1.5 ns down the partition's lane tree. The flow repairs hold on this file only,
# so it takes the lane inputs' hold from shift mode. The functional window is 2.0 ns
# later, and setup from these pins has over 5 ns to spare.
if {![info exists ::env(SIGNOFF_MODE)]} {
  foreach lane {0 1 2 3} {
    set inputs [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_line lane${lane}_field]]
    set_input_delay {*}[at_mean_arrival lane${lane}_clk] -min 0.0 $inputs
  }
}

# COLUMN-DRIVER OUTPUT HOLD IN THE FLOW
# Sign-off's fast corner with its minimum RC read up to 0.06 ns less hold than the flow's
# own timing at the col_* pins, so the flow repairs them against 0.6 ns, 0.1 ns over the
# specification's 0.5 ns.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_output_delay {*}[at_mean_arrival core_clk] -min -0.6 [get_ports col_*]
}

# ELECTRICAL LIMITS IN THE FLOW
# Global-route estimates read the long nets of the north strip well under sign-off's
# extraction: a settings net to all four partitions (cfg_threshold_v[8]) passed repair
# and reached 878 fF at sign-off, a pixel output of a partition 3.5 ns of slew. The flow
# holds the top's nets to half of the kit's limits, so repair buffers them.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_capacitance 0.3 [current_design]
  set_max_transition 1.25 [current_design]
}
