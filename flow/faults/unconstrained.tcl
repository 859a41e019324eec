source $::env(FLOW_DIR)/common.tcl

read_views {slow fast}
read_db $build/2_floorplan.odb

set handle [open $build/func.sdc]
set text [regsub -all -line {^\s*set_output_delay\s.*$} [read $handle] ""]
close $handle
set sdc $::env(FAULT_DIR)/unconstrained.sdc
set handle [open $sdc w]
puts $handle $text
close $handle
read_constraints $sdc
check_constraints
