source [file dirname [info script]]/load_top.tcl

# CONSTRAINTS
# The hand-off SDC without its driving cells, which write_timing_model would add into every arc.
set source [open $::env(SDC)]
set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] ""]
close $source
set sdc $::env(MODEL_SDC)
set target [open $sdc w]
puts -nonewline $target $text
close $target
read_constraints $sdc
read_parasitics

# WORST SLACK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)
puts "wrote $::env(OUT)"
