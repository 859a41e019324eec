source $::env(FLOW_DIR)/common.tcl
set stage 5_gpl.odb

load_stage 4_pdn.odb
check_constraints
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# TIES AND PORT BUFFERS
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs
join_groups
connect_supplies

# GLOBAL PLACEMENT
# Timing-driven weights only. Buffers kept here would fall outside the unit fences when they are enforced.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
# Cells are not on rows yet, so only the pins are checked here, and the rails after legalization.
connect_supplies
check_supply_pins

report_timing_summary 5_gpl
write_db $build/$stage
