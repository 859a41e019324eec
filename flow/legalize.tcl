# CELLS OVER THE SRAMS
# The tree builder and repair can drop a cell over an SRAM or in its keep-out, where no row exists. Left
# free, such a cell would go to the logic column, up to 700 um away. It joins the nearest unit band instead.
proc join_over_macros { } {
  set block [ord::get_db_block]
  if { !$::unit_fences } {
    return
  }
  set margin [expr {round(($::sram_keepout + 4.0) * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over 0
    foreach macro $macros {
      lassign $macro left bottom right top
      if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
        set over 1
        break
      }
    }
    if { !$over } {
      continue
    }
    set nearest ""
    set best 1e18
    foreach region [$block getRegions] {
      foreach bound [$region getBoundaries] {
        set distance [expr {max([$bound yMin] - $y, $y - [$bound yMax], 0)}]
        if { $distance < $best } {
          set best $distance
          set nearest [$region getName]
        }
      }
    }
    [$block findGroup $nearest] addInst $inst
    incr joined
  }
  puts "$joined cells over the SRAMs joined the nearest band"
}
