source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/extract.tcl
set stage 11_round.odb

load_stage 10_eco.odb
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# The global router runs incrementally, so that only the nets that the round changes get new routes.
# A full global route here re-routed the core trunk as well and moved the partitions' clock pins by up to
# 0.04 ns (trunk spread 0.159 ns against 0.085 ns before).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# PARASITICS
# The ECO's own extraction of this database, which covers every net, the balanced clock included.
read_spef -corner slow $build/10_eco_slow.spef
read_spef -corner fast $build/10_eco_fast.spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# PARTITION CLOCK PINS
# The ECO balances the partitions' clock pins before it routes every net again, and that route moves
# the pins by up to 0.04 ns: in run x25 the ECO read the four pins 0.103 ns apart and padded stripe 0,
# and the partitions' clock entries ended 0.121 ns apart, which took the core clock's flat skew to
# 0.814 ns. Here they are read on the ECO's extraction, where only the nets that the round changes
# are routed again. Each pin takes the number of buffers, none to two, that leaves the narrowest
# spread, with the fewest buffers among equals.
if { [info exists block_clock] && [llength $hard_blocks] } {
  source $::env(FLOW_DIR)/clock_balance.tcl
  unset_timing_derate
  top_clock_sinks
  set arrivals [lmap pin $block_pins { get_property $pin arrival_max_rise }]
  set choices [list {}]
  foreach arrival $arrivals {
    set longer {}
    foreach choice $choices {
      foreach count {0 1 2} {
        lappend longer [concat $choice $count]
      }
    }
    set choices $longer
  }
  set best ""
  foreach choice $choices {
    set padded [lmap arrival $arrivals count $choice { expr {$arrival + $count * $block_pin_step} }]
    set spread [expr {[tcl::mathfunc::max {*}$padded] - [tcl::mathfunc::min {*}$padded]}]
    set total [tcl::mathop::+ {*}$choice]
    if { $best eq "" || $spread < $best_spread - 1e-6 || (abs($spread - $best_spread) <= 1e-6 && $total < $best_total) } {
      lassign [list $choice $spread $total] best best_spread best_total
    }
  }
  puts [format "partition clock pins %.3f ns apart, %.3f ns with %d buffers" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $best_spread $best_total]
  foreach pin $block_pins arrival $arrivals count $best {
    puts [format "%s at %.3f ns, %d buffers" [get_full_name $pin] $arrival $count]
    if { $count > 0 } {
      set iterm [sta::sta_to_db_pin $pin]
      pad_sinks [$iterm getNet] [list $iterm] $count [[$iterm getInst] getName]_${block_clock}_round
    }
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# ELECTRICAL MISSES
# The driver of each net over the flow's slew or capacitance limit takes the next size up. In run
# top-close the ECO's own pass read no violation after the clock balance, and a nand2b_1 driving
# 40 loads reached 2.637 ns of slew at sign-off.
foreach pass {1 2} {
  with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
  set drivers [dict create]
  foreach line [split $violations \n] {
    if { ![string match *(VIOLATED)* $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { ![llength $pin] } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  set sized_up 0
  foreach inst [dict keys $drivers] {
    if { [[$inst getMaster] isBlock] || [[[$inst getFirstOutput] getNet] getSigType] == "CLOCK" } {
      continue
    }
    if { ![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family size] } {
      continue
    }
    foreach larger {2 4 8 16} {
      set master [[$block getDataBase] findMaster ${family}_$larger]
      if { $larger > $size && $master != "NULL" && [lsearch -glob $dont_use ${family}_$larger] < 0 } {
        $inst swapMaster $master
        incr sized_up
        break
      }
    }
  }
  puts "pass $pass: [dict size $drivers] drivers over the limit, $sized_up sized up"
}

# HOLD AND SETUP
# The ECO repaired hold before its clock balance buffers were routed, and its full re-route moved
# every wire, so the top missed hold at fast by up to 0.056 ns at sign-off (run top-close). Here
# every net is extracted, and only the nets that change are routed again. The extraction is read after
# the first global route, which would drop it.
repair_timing -hold -hold_margin 0.06
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
partition_output_diodes
remove_fillers
detailed_placement -max_displacement {200 100}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}

# NETS ROUTED AGAIN BY NAME
# The level's reroute.tcl names nets whose detailed route broke a rule of the kit that the router
# does not check. They lose their wires here and are routed again with the rest.
if { [file exists $::env(FLOW_DIR)/$design/reroute.tcl] } {
  source $::env(FLOW_DIR)/$design/reroute.tcl
  foreach name $reroute_nets {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if { $net == "NULL" } {
      error "reroute.tcl names net $name, which does not exist"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "$changed nets routed again"
global_route -end_incremental -allow_congestion

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
detailed_route -output_drc $build/11_round.drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
if { [check_antennas -report_file $build/11_round.antenna.rpt] > 0 } {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route -output_drc $build/11_round.drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  check_antennas -report_file $build/11_round.antenna.rpt
}

connect_supplies
check_supplies
write_db $build/$stage

# TIMING AFTER THE ROUND
define_process_corner -ext_model_index 0 X
extract_routed $build/11_round.spef {slow fast}
report_timing_summary_routed 11_round
