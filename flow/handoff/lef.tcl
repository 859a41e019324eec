read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)

# OBSTRUCTIONS
# The bloated obstructions end 5 um short of the east edge, where the top has no shapes. Each is
# widened to the whole outline, so the chip routes nothing inside the block below TopMetal2.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set box [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set source [open $::env(OUT)]
set lines [split [read $source] \n]
close $source
set inside 0
set widened 0
set text {}
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set inside 1
  } elseif { $inside && [regexp {^\s*END\s*$} $line] } {
    set inside 0
  } elseif { $inside && [regexp {^(\s*)RECT\s} $line -> indent] } {
    set line $indent$box
    incr widened
  }
  lappend text $line
}
if { !$widened } {
  error "no obstruction in $::env(OUT)"
}
set target [open $::env(OUT) w]
puts -nonewline $target [join $text \n]
close $target
puts "wrote $::env(OUT): $widened obstructions, each $box"
