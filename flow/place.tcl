source $::env(FLOW_DIR)/common.tcl
set stage 6_place.odb
source $::env(FLOW_DIR)/repair.tcl

load_stage 5_gpl.odb
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
source $::env(FLOW_DIR)/stitch.tcl

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
repair_setup 0.05
join_groups 1

# DETAILED PLACEMENT
# Buffers that repair drops over an SRAM may find their nearest free row beyond the default search window.
detailed_placement -max_displacement {800 400}
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies
report_timing_summary 6_place
write_db $build/$stage
