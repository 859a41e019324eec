source $::env(FLOW_DIR)/common.tcl
set stage 4_pdn.odb

load_stage 3_scan.odb

connect_supplies
source $::env(FLOW_DIR)/$design/pdn.tcl
pdngen
check_supplies

write_db $build/$stage
