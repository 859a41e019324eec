source [file dirname [info script]]/load_hierarchy.tcl

# PARTITION CROSSINGS
# The top SDC does not reach into the partitions, so the crossings between core_clk and a lane
# clock would be timed here as synchronous paths. The partition SDC bounds each of them with
# set_max_delay -ignore_clock_latency, which the flat clock tree does not change, so they are cut.
if { $top == "mahogany_ffc" } {
  set lanes [get_clocks -quiet lane*_clk]
  if { [llength $lanes] != [llength $partitions] } {
    stop "expected one lane clock a partition, found [llength $lanes]"
  }
  set_false_path -from [get_clocks core_clk] -to $lanes
  set_false_path -from $lanes -to [get_clocks core_clk]
}

# LANE RESETS
# The top SDC bounds each lane reset from its pin to the partition's pin. Once the hierarchy is
# flat that pin is no endpoint, and sta drops the bound with warning 1551. The same bound is set
# here on the cells that the partition's pin drives, which is where the partition's own paths start.
foreach line [regexp -all -inline -line {^Warning 1551: .* is not a valid endpoint\.$} $sdc_log] {
  if { ![regexp {^Warning 1551: .* line (\d+), '(u_stripe(\d))/lane_rst_n' is not} $line -> number partition lane] } {
    problem "the SDC bounds a path to an invalid endpoint: $line"
    continue
  }
  # The warning gives the last line of the command, which is the end of a loop in the SDC.
  set source [open $sdc]
  set lines [lrange [split [read $source] \n] 0 [expr { $number - 1 }]]
  close $source
  set bound ""
  foreach command [lreverse $lines] {
    if { [regexp {^\s*set_max_delay\s+([0-9.]+)\s.*lane_rst_n\]$} $command -> bound] } {
      break
    }
  }
  if { $bound == "" } {
    problem "no set_max_delay to lane_rst_n up to line $number of $sdc"
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/lane_rst_n]] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $pin direction] == "input" && ![string match *antenna* [get_property $cell ref_name]] } {
      lappend loads $pin
    }
  }
  if { ![llength $loads] } {
    problem "no cell behind $partition/lane_rst_n for its bound"
    continue
  }
  set_max_delay $bound -ignore_clock_latency -from [get_ports lane${lane}_rst_n] -to $loads
  puts "lane reset bound $bound ns from lane${lane}_rst_n to [join [lmap pin $loads { get_full_name $pin }] {, }]"
}

# WORST SLACK BY PATH GROUP
# Clock groups are named after the capturing clock. The asynchronous and path delay groups
# hold the recovery, removal and set_max_delay checks.
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
if { [lsearch -exact $groups core_clk] < 0 } {
  stop "no core_clk path group, so the SDC created no core clock"
}

set rows {}
foreach group $groups {
  set row [list $group]
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -path_group [list $group]]
    if { ![llength $paths] } {
      lappend row none ""
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend row [format %.3f $slack] [get_full_name [get_property $path endpoint]]
    if { $slack < 0 } {
      problem "[expr { $check == "max" ? "setup" : "hold" }] slack [format %.3f $slack] ns in $group at [get_full_name [get_property $path endpoint]]"
    }
  }
  lappend rows $row
}

# REPORT
# The table comes first and ends at the first blank line, so the sessions can be joined.
set report [report_file $::env(REPORT)]
puts $report [format "%-13s %-6s %-6s %10s %10s  %s" group mode corner setup_ns hold_ns "worst setup endpoint / worst hold endpoint"]
foreach row $rows {
  lassign $row group setup setup_end hold hold_end
  puts $report [format "%-13s %-6s %-6s %10s %10s  %s / %s" $group $mode $corner $setup $hold $setup_end $hold_end]
}
puts $report ""
puts $report "Netlists: [join $netlists {, }]"
puts $report "Parasitics: [join [lsort -unique [dict values $spefs]] {, }]"
foreach text $problems {
  puts $report "FAIL  $text"
}
puts $report ""
close $report

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 3
}
set report [open $::env(REPORT) a]
puts $report $paths
close $report

finish "flat timing"
