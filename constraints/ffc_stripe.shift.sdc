# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name lane_clk -period 40.0 [get_ports lane_clk]
set_clock_uncertainty -setup 1.6 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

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
set_case_analysis 1 [get_ports scan_en]     ;# shift, scan muxes pass the chain and clock gates are open

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Every port gets half of the 40 ns shift period outside the partition. That covers
# the tester's 16 ns at the die pins plus the route for the ports that the top feeds
# straight through. Chains 0 and 1 are the core chains, chain 2 the lane chain.
proc shift_budget {outside inputs outputs} {
  set_input_delay {*}$outside -max 20.0 $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max 20.0 $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}

shift_budget [at_mean_arrival core_clk] \
  [get_ports {boundary_west boundary_east cfg_threshold_h* cfg_threshold_v* line_release line_flush buffer_flush xchg_west_in* xchg_east_in* scan_in[0] scan_in[1]}] \
  [get_ports {out_* line_ready line_first err_* xchg_west_out* xchg_east_out* scan_out[0] scan_out[1]}]

shift_budget [at_mean_arrival lane_clk] \
  [get_ports {lane_data* lane_valid lane_line lane_field scan_in[2]}] \
  [get_ports {scan_out[2]}]

# RESETS
# With the synchronizers bypassed each reset pin clears registers of both clocks
# directly. Both are held inactive while shifting, so half a shift period bounds them.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# GRAY POINTERS
# Same 1.0 ns bound as in functional mode, on the same wires.
set gray [get_pins {u_buffer.g_write_gray*.u_sync.g_stage[0].u_flop/D u_buffer.g_read_gray*.u_sync.g_stage[0].u_flop/D}]
set_max_delay 1.0 -ignore_clock_latency -to $gray
set_false_path -hold -to $gray

# BUFFER ENTRIES AND TOGGLES
# One period of the receiving clock, as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells u_buffer.entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_buffer.entry*] -to [get_clocks core_clk]

# Flush request and error toggles into their synchronizers
set into_lane [get_pins {u_buffer.u_flush_request.g_stage[0].u_flop/D}]
set into_core [get_pins {u_buffer.u_flush_ack.g_stage[0].u_flop/D u_buffer.u_marker_toggle.g_stage[0].u_flop/D u_buffer.u_overflow_toggle.g_stage[0].u_flop/D}]
set_max_delay 40.0 -ignore_clock_latency -to $into_lane
set_max_delay 40.0 -ignore_clock_latency -to $into_core
set_false_path -hold -to [concat $into_lane $into_core]
