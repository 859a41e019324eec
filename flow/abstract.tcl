source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set source_odb [expr {[info exists ::env(ABSTRACT_ODB)] ? $::env(ABSTRACT_ODB) : "final.odb"}]

read_views [list $corner]
read_db $build/$source_odb

# The views are written without the SDC's driving cells, which would add the input driver into every arc.
set source [open $build/func.sdc]
set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] ""]
close $source
set sdc $build/abstract.sdc
set target [open $sdc w]
puts -nonewline $target $text
close $target
set ::clock_tree_built [expr {$source_odb != "6_place.odb"}]
read_sdc $sdc
source $::env(FLOW_DIR)/rc.tcl

# PARASITICS
# Extracted with the kit's rules once the block is routed, estimated before. Timing reads the extraction
# only through SPEF: without it the views of run stripe-eco put the core tree 0.3 ns early, and the top
# repaired hold against that.
if { [llength [[ord::get_db_block] getNets]] && $source_odb == "final.odb" } {
  source $::env(FLOW_DIR)/extract.tcl
  define_process_corner -ext_model_index 0 X
  extract_routed $build/abstract_$corner.spef [list $corner]
} else {
  estimate_parasitics -placement
}

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib

# FLIP-FLOP LATENCY
# The views give only the earliest and latest sink behind each clock pin. The top balances its own
# registers to the mean, so the slow session writes it with the extremes, without derates.
if { $corner == "slow" } {
  unset_timing_derate
  set latency [open $build/${design}_latency.tcl w]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if { ![get_property [get_cells -of_objects $pin] is_memory] } {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if { ![llength $arrivals] } {
      error "[get_name $clock] reaches no flip-flop"
    }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    puts $latency [format "set flop_latency(%s,%s) {%.4f %.4f %.4f}" $design [get_name $clock] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  close $latency
}
