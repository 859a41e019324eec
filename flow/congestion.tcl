source $::env(FLOW_DIR)/common.tcl

read_db $build/6_place.odb
set_routing_layers -signal $signal_layers

# CONGESTION
# Only for the overflow figure: the routed guides are not kept.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/6_place.congestion.rpt
