# TIMING REPORT AFTER ROUTING
# As report_timing_summary, on parasitics that the caller has already estimated or read.
proc report_timing_summary_routed { stage } {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  tee -file $::build/$stage.timing.rpt -quiet timing_reports
  clock_slacks
}

# PARTITION OUTPUT DIODES
# A partition's driver joins its output net only through the partition's pin on the upper metals, so
# the wires below are etched with no diffusion on the net, and the abstract shows the antenna check no
# driver. Each gate that a partition drives gets a diode beside it, unless one is near already.
proc partition_output_diodes { } {
  set block [ord::get_db_block]
  set diode_master [[$block getDataBase] findMaster sg13g2_antennanp]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set added 0
  set index 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::hard_blocks } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      set diodes {}
      set gates {}
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { [$gate getMaster] == $diode_master } {
          lappend diodes [$gate getLocation]
        } elseif { [$load isInputSignal] && ![[$gate getMaster] isBlock] } {
          lappend gates $gate
        }
      }
      foreach gate $gates {
        lassign [$gate getLocation] x y
        set near 0
        foreach location $diodes {
          lassign $location diode_x diode_y
          if { abs($diode_x - $x) + abs($diode_y - $y) <= $reach } {
            set near 1
            break
          }
        }
        if { $near } {
          continue
        }
        while { [$block findInst partition_diode_$index] != "NULL" } {
          incr index
        }
        set diode [odb::dbInst_create $block $diode_master partition_diode_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes [list $x $y]
        incr added
      }
    }
  }
  puts "$added partition output diodes"
}
