source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)

read_views [list $corner]
read_db $build/6_place.odb

# The views are written without the SDC's driving cells, which would add the input driver into every arc.
set source [open $build/func.sdc]
set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] ""]
close $source
set sdc $build/abstract.sdc
set target [open $sdc w]
puts -nonewline $target $text
close $target
read_sdc $sdc
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
