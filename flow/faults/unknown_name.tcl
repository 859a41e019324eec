source $::env(FLOW_DIR)/common.tcl

read_views {slow fast}
read_db $build/2_floorplan.odb

set sdc $::env(FAULT_DIR)/unknown_name.sdc
file copy -force $build/func.sdc $sdc
set handle [open $sdc a]
puts $handle {set_false_path -hold -from [get_ports no_such_port]}
close $handle
read_constraints $sdc
