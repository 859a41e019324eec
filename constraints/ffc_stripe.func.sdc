# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name lane_clk -period 18.513 [get_ports lane_clk]
set_clock_uncertainty -setup 0.741 [get_clocks lane_clk]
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

# BUDGETS AT THE PARTITION EDGE
# The top launches every core input from a register beside the partition and captures
# the exchange words in a register in the channel, so those ports leave the top 3 ns
# of the 8.695 ns period. The pixel and status outputs run about 1.3 mm to the
# formatter and the deskew, the pixel through the rounding on the way, so the
# partition drives them within 3.4 ns and the top keeps 5 ns. The lane ports take
# the top's window of 2.0 to 9.3 ns after the lane clock at the die pin, with 1.5 ns
# added for the route across the north strip. Against the mean arrival inside the
# partition the early edge stays above 0 while the partition's own lane tree is
# shorter than 1.5 ns.

# LANE
set outside [at_mean_arrival lane_clk]
set inputs [get_ports {lane_data* lane_valid lane_line lane_field}]
set_input_delay {*}$outside -max 10.8 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# CORE INPUTS
set outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n boundary_west boundary_east cfg_threshold_h* cfg_threshold_v* line_release line_flush buffer_flush}]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# CORE OUTPUTS
set outputs [get_ports {out_* line_ready line_first err_*}]
set_output_delay {*}$outside -max 5.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# BOUNDARY EXCHANGE
set inputs [get_ports {xchg_west_in* xchg_east_in*}]
set outputs [get_ports {xchg_west_out* xchg_east_out*}]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# SCAN PORTS
# Idle in this mode, timed against their chain's clock with a nominal 2 ns outside.
# Chains 0 and 1 are the core chains, chain 2 the lane chain.
set inputs [get_ports {scan_in[0] scan_in[1]}]
set outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$outside -max 2.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 2.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[2]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[2]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[2]}]

# LANE RESET
# Asynchronous at the pin. Assertion must reach the lane side's reset synchronizer
# and the core's lane-running synchronizer, which release it on their own clocks,
# so one period of each receiving clock is enough.
set_max_delay 18.513 -ignore_clock_latency -from [get_ports lane_rst_n] -to [get_pins u_buffer.u_lane_reset_lane.u_*/RESET_B]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports lane_rst_n] -to [get_pins {u_buffer.u_lane_running.g_stage[0].u_flop/D}]
set_false_path -hold -from [get_ports lane_rst_n]

# CORE RESET INTO THE LANE DOMAIN
# core_rst_n is timed as a core input everywhere else. Its paths into the lane side
# (the synchronizer here, every lane register while the flow leaves test_mode free)
# get the 3 ns outside budget plus one lane period.
set_max_delay 21.513 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks lane_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks lane_clk]

# GRAY POINTERS
# 1.0 ns into each pointer's first synchronizer flop bounds both the launch-to-
# synchronizer delay (6.0 ns) and the spread across the six bits (1.0 ns). The
# exceptions name the synchronizers only, because the top read Gray bit is also the
# top bit of the binary read pointer, which feeds the core's own logic.
set gray [get_pins {u_buffer.g_write_gray*.u_sync.g_stage[0].u_flop/D u_buffer.g_read_gray*.u_sync.g_stage[0].u_flop/D}]
set_max_delay 1.0 -ignore_clock_latency -to $gray
set_false_path -hold -to $gray

# BUFFER ENTRIES
# The core reads an entry only after the write pointer that covers it has passed two
# synchronizer flops and the occupancy register, at least two core periods after the
# lane edge that wrote it. One core period keeps the word settled well before then.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells u_buffer.entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_buffer.entry*] -to [get_clocks core_clk]

# FLUSH AND ERROR TOGGLES
# Levels and toggles into two-flop synchronizers, bounded by one period of the
# receiving clock.
set into_lane [get_pins {u_buffer.u_flush_request.g_stage[0].u_flop/D}]
set into_core [get_pins {u_buffer.u_flush_ack.g_stage[0].u_flop/D u_buffer.u_marker_toggle.g_stage[0].u_flop/D u_buffer.u_overflow_toggle.g_stage[0].u_flop/D}]
set_max_delay 18.513 -ignore_clock_latency -to $into_lane
set_max_delay 8.695 -ignore_clock_latency -to $into_core
set_false_path -hold -to [concat $into_lane $into_core]

# FREE TEST CONTROLS IN THE FLOW
# With test_mode and scan_en free, both and the lane reset reach registers of both
# clocks. Each gets a clock so that check_setup counts its ends as constrained, and
# one core period bounds every path from it, which keeps the fan-out buffered.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay 0.0 -clock core_clk [get_ports {test_mode scan_en}]
  set_input_delay 0.0 -clock lane_clk [get_ports lane_rst_n]
  set_max_delay 8.695 -ignore_clock_latency -from [get_ports {test_mode scan_en lane_rst_n}]
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# ELECTRICAL LIMITS IN THE FLOW
# Global-route estimates read the long nets of this partition well under sign-off's extraction:
# the exchange's received words, which run from the north band to all three units, passed repair
# and reached 399 fF at sign-off against 300 fF, and a cell in stage 1 drove 86 fF at 1.3 ns of
# slew (run stripe-eco). The flow holds the nets to two thirds of the capacitance limit and half
# of the slew limit, so repair buffers them.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_capacitance 0.2 [current_design]
  set_max_transition 1.25 [current_design]
}
