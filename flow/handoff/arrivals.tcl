source [file dirname [info script]]/load_top.tcl
set mode $::env(MODE)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_constraints $::env(SDC)
read_parasitics

# MEAN ARRIVALS
# Midway between the early and the late arrival of the rising edge, averaged over the top's own
# registers. The partitions and their SRAMs are left out, as sign-off leaves out macros.
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if { [get_property [get_cells -of_objects $pin] ref_name] == $partition } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early == "" || $late == "" || abs($late) > 1e6 } {
      continue
    }
    lappend arrivals [expr { ($early + $late) / 2 }]
  }
  # A clock that reaches no register of the top (the lane clocks) keeps its budgets at the pin.
  if { ![llength $arrivals] } {
    lappend lines [format "%s %s %s pin 0" $name $mode $corner]
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  lappend lines [format "%s %s %s %.3f %d" $name $mode $corner $mean [llength $arrivals]]
}
set target [open $::env(OUT) w]
puts $target [join $lines \n]
close $target
puts [join $lines \n]

if { $mode == "func" } {
  port_slacks source
}
