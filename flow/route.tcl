source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/routed.tcl
set stage 9_route.odb

load_stage 8_grt.odb
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_constraints

# FILL
# Fill cells only: decap cells placed here break the kit's Metal1 rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/9_route.drc.rpt \
  -droute_end_iter 64 -or_seed 42 -verbose 1

# ANTENNAS
# A second round only where the routed wires still break the ratio.
if { [check_antennas -report_file $build/9_route.antenna.rpt] > 0 } {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route -output_drc $build/9_route.drc.rpt \
    -droute_end_iter 64 -or_seed 42 -verbose 1
  check_antennas -report_file $build/9_route.antenna.rpt
}

connect_supplies
check_supplies
write_db $build/$stage
