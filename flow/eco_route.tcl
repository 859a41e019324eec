source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_routing.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/extract.tcl
set stage 4_route.odb

load_stage 3_place.odb
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# INCREMENTAL GLOBAL ROUTE
# The patch changed its nets in an earlier session, and an incremental session alone left all 61 nets
# that the patch created without a route. Each changed net is built again inside the session, with the
# same name and pins, so that the router takes it as new. A full global route would re-route the core
# trunk and move the partitions' clock pins.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set handle [open $build/2_patch.nets]
set changed 0
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  set kind [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $kind
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  incr changed
}
close $handle
puts "$changed nets routed again"
global_route -end_incremental -allow_congestion

route_patch 4_route

connect_supplies
check_supplies
write_db $build/$stage

# TIMING OF THE ROUTED PATCH
# Extracted only once the database is written. Extraction rewrites the wires of some partition pins into
# jogs that a later detailed route in the same session stops on (DRT-1010 on 16 nets).
define_process_corner -ext_model_index 0 X
extract_routed $build/4_route.spef {slow fast}
report_timing_summary_routed 4_route
