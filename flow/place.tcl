source $::env(FLOW_DIR)/common.tcl
set stage 6_place.odb
source $::env(FLOW_DIR)/repair.tcl

load_stage 5_gpl.odb
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# TOP LOGIC OUT OF THE CHANNELS
# The test pins stand at the south edge, and global placement draws the gates that read them, the
# reset fan-out registers among them, up to 1.5 mm down a channel. The clock tree then branched
# there and reached the formatter 0.9 ns late through a long wire. Every such cell but the port
# buffers and the exchange registers, which are placed in the channels by design, goes back to the
# north strip above the place where it stands.
if { [llength $hard_blocks] } {
  set block [ord::get_db_block]
  set strip_floor 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set strip_floor [expr {max($strip_floor, [[$inst getBBox] yMax])}]
    }
  }
  set strip_floor [expr {$strip_floor + round(($partition_keepout + 4.0) * [$block getDbUnitsPerMicron])}]
  set lifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] || [string match input* $name] || [string match output* $name]
         || [string match u_exchange* $name] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $y < $strip_floor } {
      $inst setLocation $x $strip_floor
      incr lifted
    }
  }
  puts "$lifted cells of the top lifted from the channels into the north strip"
}
source $::env(FLOW_DIR)/stitch.tcl

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
repair_setup 0.05
join_groups 1

# DETAILED PLACEMENT
# Buffers that repair drops over an SRAM may find their nearest free row beyond the default search window.
detailed_placement -max_displacement {800 400}
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies
report_timing_summary 6_place
write_db $build/$stage
