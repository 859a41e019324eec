source [file dirname [info script]]/load_hierarchy.tcl
source $::env(LIMITS)

# Latencies are taken without the OCV derates, as nominal late arrivals of the rising edge.
unset_timing_derate

proc level_of { pin } {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if { [string first $instance/ $name] == 0 } {
      return $instance
    }
  }
  return $::top
}

proc latency { pin } {
  return [get_property $pin arrival_max_rise]
}

# Sinks are the clock pins of the edge-triggered registers and, kept apart, of the SRAMs.
set memory_pins {}
foreach instance [get_cells -hierarchical *] {
  if { ![get_property $instance is_hierarchical] && [get_property $instance is_memory] } {
    foreach pin [get_pins -of_objects $instance] {
      if { [get_property $pin is_register_clock] } {
        lappend memory_pins $pin
      }
    }
  }
}

set rows {}
set memory_rows {}
set level_rows {}
set share_rows {}
set judged {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit ""
  foreach {pattern values} $clock_limits {
    if { [string match $pattern $name] } {
      set limit $values
      lappend judged $pattern
      break
    }
  }

  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if { ![get_property [get_cells -of_objects $pin] is_memory] } {
      lappend flops [list [latency $pin] [get_full_name $pin] [level_of $pin]]
    }
  }
  set memories {}
  foreach pin $memory_pins {
    if { $name in [lmap arriving [get_property $pin clocks] { get_name $arriving }] } {
      lappend memories [list [latency $pin] [get_full_name $pin]]
    }
  }
  if { ![llength $flops] } {
    problem "$name reaches no flip-flop"
    continue
  }

  # FLIP-FLOPS
  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] earliest earliest_pin
  lassign [lindex $flops end] latest latest_pin
  set skew [expr { $latest - $earliest }]
  set insertion $latest
  set insertion_pin $latest_pin
  if { [llength $memories] } {
    set memories [lsort -real -index 0 $memories]
    if { [lindex $memories end 0] > $insertion } {
      lassign [lindex $memories end] insertion insertion_pin
    }
  }

  set result "no limit"
  if { $limit != "" } {
    lassign $limit insertion_limit skew_limit
    set result pass
    if { $insertion > $insertion_limit } {
      problem [format "%s insertion %.3f ns over %.1f ns at %s" $name $insertion $insertion_limit $insertion_pin]
      set result FAIL
    }
    if { $skew > $skew_limit } {
      problem [format "%s flip-flop skew %.3f ns over %.1f ns, latest %s, earliest %s" \
        $name $skew $skew_limit $latest_pin $earliest_pin]
      set result FAIL
    }
    set limit [format "%.1f / %.1f" $insertion_limit $skew_limit]
  }
  lappend rows [format "%-10s %-6s %7d %9.3f %9.3f %9.3f %11s  %-8s %s" $name $corner [llength $flops] \
    $earliest $insertion $skew $limit $result $latest_pin]

  # BY LEVEL
  foreach level [concat $top $partitions] {
    set here [lsearch -all -inline -exact -index 2 $flops $level]
    if { [llength $here] } {
      lappend level_rows [format "%-10s %-6s %-12s %7d %9.3f %9.3f" $name $corner $level [llength $here] \
        [lindex $here 0 0] [lindex $here end 0]]
    }
  }

  # SHARES OF THE CORE SKEW
  # The partition's own span, the trunk's spread over the partitions' clock pins, and how far the
  # top's registers reach beyond the window that the partitions' flops span.
  if { $name == $core_clock && [llength $partitions] } {
    set spans {}
    set entries {}
    set window_low 1e9
    set window_high -1e9
    foreach instance $partitions {
      set here [lsearch -all -inline -exact -index 2 $flops $instance]
      if { ![llength $here] } {
        problem "$name reaches no flip-flop of $instance"
        continue
      }
      lappend spans [expr { [lindex $here end 0] - [lindex $here 0 0] }]
      set window_low [expr { min($window_low, [lindex $here 0 0]) }]
      set window_high [expr { max($window_high, [lindex $here end 0]) }]
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$partition_clock]] {
        if { [get_property $pin direction] == "input" && ![get_property $pin is_hierarchical] } {
          lappend loads [latency $pin]
        }
      }
      if { ![llength $loads] } {
        problem "no cell inside $instance reads $instance/$partition_clock"
        continue
      }
      lappend entries [tcl::mathfunc::min {*}$loads]
    }
    set top_flops [lsearch -all -inline -exact -index 2 $flops $top]
    if { [llength $spans] && [llength $entries] && [llength $top_flops] } {
      set top_low [lindex $top_flops 0 0]
      set top_high [lindex $top_flops end 0]
      set beyond [expr { max(0.0, $top_high - $window_high) + max(0.0, $window_low - $top_low) }]
      foreach {share figure detail} [list \
          partition [tcl::mathfunc::max {*}$spans] "largest span of one partition's flops" \
          trunk [expr { [tcl::mathfunc::max {*}$entries] - [tcl::mathfunc::min {*}$entries] }] "spread of the partitions' clock entries" \
          registers $beyond [format "top registers %.3f to %.3f against the partitions' %.3f to %.3f" $top_low $top_high $window_low $window_high]] {
        set budget [dict get $skew_shares $share]
        lappend share_rows [format "%-10s %-6s %-10s %9.3f %9.3f  %-8s %s" $name $corner $share $figure $budget \
          [expr { $figure <= $budget ? "within" : "over" }] $detail]
      }
    }
  }

  # SRAMS
  # Tapped early on purpose, so they count towards insertion but not towards skew.
  if { [llength $memories] } {
    set mean 0.0
    foreach flop $flops {
      set mean [expr { $mean + [lindex $flop 0] }]
    }
    set mean [expr { $mean / [llength $flops] }]
    lappend memory_rows [format "%-10s %-6s %7d %9.3f %9.3f %12.3f  %s" $name $corner [llength $memories] \
      [lindex $memories 0 0] [lindex $memories end 0] [expr { [lindex $memories 0 0] - $mean }] [lindex $memories 0 1]]
  }
}

foreach {pattern values} $clock_limits {
  if { $pattern ni $judged } {
    problem "the limit for $pattern matches no clock of $top"
  }
}

# REPORT
# The table comes first and ends at the first blank line, so the corners can be joined.
set report [report_file $::env(REPORT)]
puts $report [format "%-10s %-6s %7s %9s %9s %9s %11s  %-8s %s" clock corner flops earliest insertion skew limits result "latest sink"]
puts $report [join $rows \n]
puts $report ""
puts $report [format "%-10s %-6s %-12s %7s %9s %9s" clock corner level flops earliest latest]
puts $report [join $level_rows \n]
puts $report ""
if { [llength $share_rows] } {
  puts $report [format "%-10s %-6s %-10s %9s %9s  %-8s %s" clock corner share figure budget result detail]
  puts $report [join $share_rows \n]
  puts $report ""
}
puts $report [format "%-10s %-6s %7s %9s %9s %12s  %s" clock corner srams earliest latest "from mean" "earliest SRAM pin"]
puts $report [join $memory_rows \n]
puts $report ""
foreach text $problems {
  puts $report "FAIL  $text"
}
close $report

finish "clock tree"
