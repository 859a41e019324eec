source [file dirname [info script]]/load_hierarchy.tcl
source $::env(LIMITS)

# LAUNCH FLOPS
# Taken from the partition's crossing list, whose entry names both first stages as its ends.
set python [expr { [info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3" }]
set reader {
import sys, tomllib
crossings = tomllib.load(open(sys.argv[1], "rb")).get("crossing", [])
ends = {"u_buffer.g_write_gray[*].u_sync.g_stage[0].u_flop", "u_buffer.g_read_gray[*].u_sync.g_stage[0].u_flop"}
print(" ".join(pattern for crossing in crossings if ends <= set(crossing.get("to", [])) for pattern in crossing["from"]))
}
if { [catch { exec $python -B -c $reader $::env(CROSSINGS) } launch_patterns] || ![llength $launch_patterns] } {
  stop "no Gray pointer crossing with its launch flops in $::env(CROSSINGS): $launch_patterns"
}
set launch_globs [lmap pattern $launch_patterns { string map {[ \\[ ] \\]} $pattern }]

proc is_launch_flop { name } {
  foreach glob $::launch_globs {
    if { [string match $glob $name] } {
      return 1
    }
  }
  return 0
}

# DELAY OF ONE BIT
# Clock-to-Q and wire, from the launch flop's clock pin to the first stage's D, so the launch
# clock latency drops out. Each bit takes the later of its rising and falling arrival.
proc bit_delay { prefix d_pin } {
  set worst ""
  foreach edge {-rise_to -fall_to} {
    set paths [find_timing_paths -path_delay max $edge $d_pin]
    if { ![llength $paths] } {
      problem "no timed path to [get_full_name $d_pin] ($edge)"
      return ""
    }
    set path [lindex $paths 0]
    set launch [get_cells -of_objects [get_property $path startpoint]]
    set launch_name [get_full_name $launch]
    if { ![is_launch_flop [string range $launch_name [string length $prefix] end]] } {
      problem "[get_full_name $d_pin] is launched from $launch_name, which is not a listed launch flop"
      return ""
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects $launch] {
      if { [get_property $pin is_register_clock] } {
        set clock_pin $pin
      }
    }
    if { $clock_pin == "" } {
      problem "$launch_name has no clock pin"
      return ""
    }
    set points [get_property $path points]
    set start [get_property $clock_pin arrival_max_rise]
    if { [get_property [lindex $points 0] pin] == $clock_pin } {
      set start [get_property [lindex $points 0] arrival]
    }
    set delay [expr { [get_property [lindex $points end] arrival] - $start }]
    if { $worst == "" || $delay > [lindex $worst 0] } {
      set worst [list $delay $launch_name]
    }
  }
  return $worst
}

# BUSES
set rows {}
set details {}
foreach instance [expr { [llength $partitions] ? $partitions : [list ""] }] {
  set prefix [expr { $instance == "" ? "" : "$instance/" }]
  set label [expr { $instance == "" ? $top : $instance }]
  foreach {bus side} {write g_write_gray read g_read_gray} {
    set delays {}
    for { set bit 0 } { $bit < 6 } { incr bit } {
      set d_pin [get_pins -quiet "${prefix}u_buffer.$side\\\[$bit\\\].u_sync.g_stage\\\[0\\\].u_flop/D"]
      if { $d_pin == "" } {
        problem "$label has no first synchronizer stage for $bus bit $bit"
        continue
      }
      set measured [bit_delay $prefix $d_pin]
      if { $measured == "" } {
        continue
      }
      lassign $measured delay launch
      lappend delays [list $delay $bit $launch]
      lappend details [format "%-12s %-6s %-6s %3d %9.3f  %s" $label $bus $corner $bit $delay $launch]
      if { $delay > $gray_delay_limit } {
        problem [format "%s %s bit %d takes %.3f ns from %s, over %.1f ns" $label $bus $bit $delay $launch $gray_delay_limit]
      }
    }
    if { [llength $delays] != 6 } {
      lappend rows [format "%-12s %-6s %-6s %4d %9s %9s %9s  %-6s" $label $bus $corner [llength $delays] - - - FAIL]
      continue
    }
    set delays [lsort -real -index 0 $delays]
    set earliest [lindex $delays 0 0]
    set latest [lindex $delays end 0]
    set spread [expr { $latest - $earliest }]
    if { $spread > $gray_spread_limit } {
      problem [format "%s %s spread %.3f ns over %.1f ns, bit %d at %.3f ns and bit %d at %.3f ns" $label $bus \
        $spread $gray_spread_limit [lindex $delays 0 1] $earliest [lindex $delays end 1] $latest]
    }
    set result [expr { $latest <= $gray_delay_limit && $spread <= $gray_spread_limit ? "pass" : "FAIL" }]
    lappend rows [format "%-12s %-6s %-6s %4d %9.3f %9.3f %9.3f  %-6s %s" $label $bus $corner 6 \
      $earliest $latest $spread $result [lindex $delays end 2]]
  }
}

# REPORT
# The table comes first and ends at the first blank line, so the corners can be joined.
set report [report_file $::env(REPORT)]
puts $report [format "%-12s %-6s %-6s %4s %9s %9s %9s  %-6s %s" partition bus corner bits min_ns max_ns spread_ns result "latest launch flop"]
puts $report [join $rows \n]
puts $report ""
puts $report [format "%-12s %-6s %-6s %3s %9s  %s" partition bus corner bit delay_ns "launch flop"]
puts $report [join $details \n]
puts $report ""
foreach text $problems {
  puts $report "FAIL  $text"
}
close $report

finish "gray table"
