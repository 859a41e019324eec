set top $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set problems {}

proc problem { text } {
  lappend ::problems $text
  puts "FAIL  $text"
}

# Runs a command with its messages kept, and returns its error flag, result and messages.
proc capture { body } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $body } result]
  set log [sta::redirect_string_end]
  return [list $failed $result $log]
}

proc stop { text } {
  puts "ERROR $text"
  exit 1
}

# Exit status 1 on any problem, so a report with a FAIL line never passes.
proc finish { name } {
  if { [llength $::problems] } {
    puts "$name: [llength $::problems] problems in $::mode at $::corner"
    exit 1
  }
  puts "$name: passed in $::mode at $::corner"
  exit 0
}

source $::env(FLOW_DIR)/mahogany_ffc/config.tcl

# INPUTS
# The partition is read as its netlist, so its abstract views are not loaded.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
if { ![info exists liberty($corner)] } {
  stop "no views for corner $corner"
}

if { $top == "mahogany_ffc" } {
  set netlists [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)]
  set spefs [list "" $::env(TOP_SPEF)]
  foreach instance $partitions {
    lappend spefs $instance $::env(PARTITION_SPEF)
  }
} elseif { $top == "ffc_stripe" } {
  set partitions {}
  set netlists [list $::env(PARTITION_NETLIST)]
  set spefs [list "" $::env(PARTITION_SPEF)]
} else {
  stop "LEVEL must be mahogany_ffc or ffc_stripe, not $top"
}
set sdc $::env(SDC_DIR)/$top.$mode.sdc

set missing {}
foreach file [concat $liberty($corner) $netlists [dict values $spefs] $sdc] {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  stop "missing input files: [lsort -unique $missing]"
}
puts "$top, $mode at $corner: netlists $netlists, parasitics [lsort -unique [dict values $spefs]]"

# LINK
foreach file $liberty($corner) {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
if { [catch { link_design $top } message] } {
  stop "link_design $top: $message"
}

# A cell that no view holds becomes a black box, which times as nothing.
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if { ![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] == "NULL" } {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if { [llength $unlinked] } {
  problem "[llength $unlinked] unlinked instances, first [lrange $unlinked 0 4]"
}
foreach instance $partitions {
  if { [get_cells -quiet $instance] == "" || ![get_property [get_cells $instance] is_hierarchical] } {
    problem "$instance is not linked to the partition netlist"
  }
}

# CONSTRAINTS
# Read before the parasitics, so that the SDC's port loads are in the reduced nets.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
lassign [capture { read_sdc $sdc }] failed message log
puts -nonewline $log
if { $failed } {
  stop "read_sdc $sdc: $message"
}
if { [regexp -line {^Warning.*(not found|no valid objects|matches nothing).*$} $log line] } {
  problem "the SDC names objects that do not exist: $line"
}
set sdc_log $log
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PARASITICS
foreach {path file} $spefs {
  set options {}
  if { $path != "" } {
    set options [list -path $path]
  }
  lassign [capture { read_spef {*}$options $file }] failed message log
  if { $failed } {
    stop "read_spef $options $file: $message"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $log]
  if { [llength $warnings] } {
    problem "[llength $warnings] warnings reading $file $options, first [lindex $warnings 0]"
  }
}

# ANNOTATION
# The report lists unconnected outputs (Q_N, unused SRAM ports) and inputs without loads as
# well, so a driver counts only when its net reaches a load.
proc has_load { name } {
  set pin [get_pins -quiet $name]
  if { $pin != "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] != "" } {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if { $net == "" || $net == "NULL" } {
    return 0
  }
  return [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 }]
}

lassign [capture { report_parasitic_annotation -report_unannotated }] failed message log
if { $failed } {
  stop "report_parasitic_annotation: $message"
}
set unannotated {}
set partial {}
set found [dict create]
set listed [dict create unannotated 0 partial 0]
set section ""
foreach line [split $log \n] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    dict set found $section $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    dict set found $section $count
  } elseif { $section != "" && [regexp {^ (\S.*)$} $line -> name] } {
    dict incr listed $section
    if { $section == "partial" } {
      lappend partial [string map {\\ {}} $name]
    } elseif { [has_load $name] } {
      lappend unannotated [string map {\\ {}} $name]
    }
  } elseif { $section == "partial" && [regexp {^  \S} $line] } {
    continue
  } elseif { [string trim $line] != "" } {
    stop "unparsed line in the annotation report: $line"
  }
}
if { [dict size $found] != 2 || [dict get $found unannotated] != [dict get $listed unannotated]
     || [dict get $found partial] != [dict get $listed partial] } {
  stop "the annotation report does not add up: counts $found, listed $listed"
}
if { [llength $unannotated] } {
  problem "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 4]"
}
if { [llength $partial] } {
  problem "[llength $partial] nets partly annotated, first [lrange $partial 0 4]"
}
puts "parasitics: [llength $unannotated] loaded nets unannotated, [llength $partial] partly annotated"

proc report_file { name } {
  file mkdir [file dirname $name]
  return [open $name w]
}
