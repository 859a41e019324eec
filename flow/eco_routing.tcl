# DETAILED ROUTE OF THE PATCH
# Fill goes in first, then the router works on the nets without wires. It can stop on a wire that it
# cannot read back (DRT-1010, a jog at a partition pin as an extraction earlier in the session leaves it)
# or on a pin without access (DRT-1231), on nets that the patch never touched. The wires of the nets that
# it names are taken up and the route is run again, at most three times.
proc detailed_route_patch { stage } {
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable log [list detailed_route -output_drc $::build/$stage.drc.rpt \
      -droute_end_iter 64 -or_seed 42 -verbose 1]} message]
    if { !$failed } {
      return
    }
    set nets {}
    foreach {line name} [regexp -all -inline -line {^\[ERROR DRT-(?:1010|1231)\].* net (\S+)} $log] {
      lappend nets $name
    }
    set nets [lsort -unique $nets]
    if { ![llength $nets] || $attempt == 3 } {
      error $message
    }
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "attempt $attempt stopped on [llength $nets] nets, their wires taken up: [lrange $nets 0 9]"
  }
}

proc route_patch { stage } {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route_patch $stage

  # The patch's incremental global route ends with congestion that the detailed route clears, as the
  # route stage allows. A diode repair without the same flag marks the rerouted guides congested, and
  # the detailed route after it then stops on DRT-0352.
  for {set round 0} {[check_antennas -report_file $::build/$stage.antenna.rpt] > 0 && $round < 3} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    connect_supplies
    detailed_route_patch $stage
  }

  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend open [$net getName]
    }
  }
  puts "[llength $open] nets without a route"
  if { [llength $open] } {
    error "nets without a route: [lrange $open 0 9]"
  }
}
