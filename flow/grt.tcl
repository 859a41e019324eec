source $::env(FLOW_DIR)/common.tcl
set stage 8_grt.odb
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/legalize.tcl

load_stage 7_cts.odb
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# FENCES
# Every cell is placed by now, so the fences are taken off. The diodes and buffers that repair adds
# from here on go to the free site nearest their net, which the legalizer could not reach across a
# fence for a gate deep in a band.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set unit_fences 0

# PORT DIODES
# Abstract views carry no antenna areas, so a net that crosses this block's edge is judged on one
# side only. Each input gets a diode beside its first load, which covers the wire outside.
set diode_master [[$block getDataBase] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set load ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set load [$iterm getInst]
      break
    }
  }
  if { $load == "" } {
    continue
  }
  # The port's bit index is kept out of the name, since a name such as scan_in[0]_diode reads back
  # from SPEF as a bit of the port.
  set diode [odb::dbInst_create $block $diode_master port_diode_[string map {[ _ ] {}} [$bterm getName]]]
  lassign [$load getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "$diodes port diodes"
join_groups 1
join_over_macros
detailed_placement -max_displacement {800 400}
connect_supplies

# GLOBAL ROUTE
# Metal2 and Metal3 are derated most, because the cells' pins crowd them and detailed routing slows there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# A few overflowing edges are left to detailed routing, and the report lists them.
global_route -congestion_iterations 50 -congestion_report_file $build/8_grt.congestion.rpt -verbose \
  -allow_congestion

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_timing_summary_routed 8_grt.before_repair
global_route -start_incremental

# Sign-off reads the slow corner with its maximum RC, about 10% over these estimates, so slew and
# capacitance keep a margin: without it the exchange nets broke both limits at sign-off.
repair_design -slew_margin 20 -cap_margin 20
# Sign-off reads the slow corner with its maximum RC, about 0.1 ns worse on the long nets than these estimates.
# The rebuffer chains are left in place here: remove_buffers inside the incremental session crashes
# the router (signal 11 in GlobalRouter::removeNet).
repair_timing -setup -setup_margin 0.1 -repair_tns 100
if { ![info exists block_clock] } {
  repair_timing -hold -hold_margin 0.05
}
partition_output_diodes
join_groups 1
join_over_macros
detailed_placement -max_displacement {800 400}
global_route -end_incremental -congestion_report_file $build/8_grt.incremental.rpt -allow_congestion

# ANTENNAS
# The repair places its diodes on free sites itself. Each then joins the fence it stands in.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
join_groups 1
check_placement -verbose

connect_supplies
check_supplies

# A global route that ends congested leaves no routes to estimate from (EST-0005, seen at the top with
# 521 hold buffers in the channels), so it is run once more in full.
if { [catch { estimate_parasitics -global_routing } message] } {
  puts "global route again after: $message"
  global_route -congestion_iterations 50 -congestion_report_file $build/8_grt.final.rpt -verbose \
    -allow_congestion
  estimate_parasitics -global_routing
}
report_timing_summary_routed 8_grt
report_clock_latency_summary 8_grt
write_db $build/$stage
