set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# METAL4 PITCH
# The Metal4 straps alternate between VDD and VSS. Their pitch divides the partition pitch, and
# half a pitch fits in a channel 4 um clear of both partitions, so every channel holds a strap of each net over its rows. At
# the pitch of the partition's own grid, the channel between partitions 1 and 2 had only VDD, and
# its VSS rails were fed from the far ends (6.5% drop).
set west [[$block findInst u_stripe0] getBBox]
set east [[$block findInst u_stripe1] getBBox]
set core_west [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set partition_pitch [expr { ([$east xMin] - [$west xMin]) / double($dbu) }]
set channel_west [expr { [$west xMax] / double($dbu) }]
set channel_width [expr { [$east xMin] / double($dbu) - $channel_west }]
set strap_width 1.6
set strap_clearance 4.0
set half_pitch [expr { $channel_width - $strap_width - 2 * $strap_clearance }]
set strap_pitch [expr { $partition_pitch / ceil($partition_pitch / (2 * $half_pitch)) }]
set strap_pitch [expr { round($strap_pitch * 200.0) / 200.0 }]
set first_strap [expr { $channel_west + ($channel_width - $strap_pitch / 2.0 - $strap_width) / 2.0 }]
set strap_offset [expr { round(fmod($first_strap - $core_west, $strap_pitch) * 200.0) / 200.0 }]
puts [format "Metal4 straps: pitch %.3f um, offset %.3f um, partition pitch %.2f um" \
  $strap_pitch $strap_offset $partition_pitch]

# CORE GRID
# TopMetal1 runs over the whole die and carries the top's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 30.24 -offset 7.56
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# PARTITIONS
define_pdn_grid -name partition -macro -cells ffc_stripe -grid_over_boundary
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}
