# TOP CLOCK SINKS
# Sets ::registers (the top's own register clock pins), ::block_pins (the partitions' clock pins) and
# ::inside (the partitions' mean flip-flop latency behind the pin, from their abstracts).
proc top_clock_sinks { } {
  foreach name $::hard_blocks {
    uplevel #0 [list source $::env(BUILD_DIR)/../$name/${name}_latency.tcl]
  }
  set ::registers {}
  foreach pin [all_registers -clock [get_clocks $::block_clock] -clock_pins -edge_triggered] {
    if { [get_property [get_cells -of_objects $pin] ref_name] ni $::hard_blocks } {
      lappend ::registers $pin
    }
  }
  set ::block_pins {}
  set ::inside 0.0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if { $master in $::hard_blocks } {
      lappend ::block_pins [get_pins [get_full_name $cell]/$::block_clock]
      set ::inside [expr {$::inside + [lindex $::flop_latency($master,$::block_clock) 0]}]
    }
  }
  set ::inside [expr {$::inside / [llength $::block_pins]}]
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The sinks of a net move behind a chain of buffers placed at their centre.
proc pad_sinks { net sinks count name { buffer_master "" } } {
  set block [ord::get_db_block]
  if { $buffer_master == "" } {
    set buffer_master $::register_delay_buffer
  }
  set master [[$block getDataBase] findMaster $buffer_master]
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set last [odb::dbNet_create $block ${name}_padded]
  $last setSigType CLOCK
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $last
  }
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_pad_${index}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if { $index == $count - 1 } {
      set output $last
    } else {
      set output [odb::dbNet_create $block ${name}_pad_$index]
      $output setSigType CLOCK
    }
    [$buffer findITerm X] connect $output
    set input $output
  }
}
