# SETUP REPAIR
# repair_timing strings single-load rebuffer cells along side paths and then fails on them, so after a
# first pass those cells are taken out and the paths repaired once more.
proc repair_setup { margin } {
  repair_timing -setup -setup_margin $margin -repair_tns 100
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 1 } {
      lappend chained [$inst getName]
    }
  }
  puts "[llength $chained] single-load rebuffer cells removed"
  if { [llength $chained] } {
    remove_buffers {*}$chained
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100
}
