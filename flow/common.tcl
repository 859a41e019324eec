set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram sg13g2_sram

source $::env(FLOW_DIR)/$design/config.tcl
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# VIEWS
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/$sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
foreach block $hard_blocks {
  lappend cell_lefs $::env(BUILD_DIR)/../$block/$block.lef
}

# The SRAM fast view is characterized at -55 C, beside the cells at -40 C.
set liberty(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set liberty(typ) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
foreach block $hard_blocks {
  foreach corner {slow fast typ} {
    lappend liberty($corner) $::env(BUILD_DIR)/../$block/${block}_$corner.lib
  }
}

proc read_views { corners } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::liberty($corner) {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical { } {
  read_lef $::tech_lef
  foreach file $::cell_lefs {
    read_lef $file
  }
}

proc load_stage { odb { corners {slow fast} } } {
  read_views $corners
  read_db $::build/$odb
  read_constraints
}

# CONSTRAINTS
# Every object that the SDC names must exist, so its warnings stop the stage.
proc read_constraints { { sdc "" } } {
  if { $sdc == "" } {
    set sdc $::build/func.sdc
  }
  tee -variable log [list read_sdc $sdc]
  puts -nonewline $log
  if { [regexp {STA-0(3[0-9][0-9]|4[0-9][0-9])[^\n]*(not found|no valid objects)} $log] } {
    error "the SDC names objects that do not exist"
  }
  source $::env(FLOW_DIR)/rc.tcl
}

proc check_constraints { } {
  tee -variable log { check_setup -verbose -unconstrained_endpoints -loops -generated_clocks }
  puts -nonewline $log
  if { [regexp {unconstrained endpoints|combinational loops|generated clock} $log] } {
    error "check_setup found unconstrained endpoints, loops or bad generated clocks"
  }
}

# SUPPLIES
proc connect_supplies { } {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc check_supplies { } {
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::build/[file rootname $::stage].$net.grid.rpt
  }
  check_supply_pins
}

# check_power_grid judges the wires only and passes a cell whose supply pin is on no net,
# so every supply pin of every instance is counted as well.
proc check_supply_pins { } {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if { $kind ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $kind } {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  puts "[llength $floating] supply pins off their supply net"
  if { [llength $floating] } {
    error "[llength $floating] supply pins off their supply net, first [lrange $floating 0 4]"
  }
}

# TIMING REPORT
# Slow corner for setup with 5% OCV on cells and nets, and fast for hold.
proc clock_slacks { } {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set line [format "%-10s" $name]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $name]
      set slack none
      if { [llength $paths] } {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
      }
      append line [format "  worst %s %8s ns" $check $slack]
    }
    puts $line
  }
}

proc timing_reports { } {
  clock_slacks
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -corner fast -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc report_timing_summary { stage } {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  estimate_parasitics -placement
  tee -file $::build/$stage.timing.rpt -quiet timing_reports
  clock_slacks
}

# UNIT FENCES
proc unit_of { name } {
  set plain [string map {\\ {}} $name]
  foreach unit $::units {
    if { [string first $unit. $plain] == 0 || [string first $unit/ $plain] == 0 } {
      return $unit
    }
  }
  return ""
}

# Cells that the flow creates (new scan flops, ties, port and repair buffers) belong to no group, and the
# fences keep them out. Before global placement each joins the unit its name names, else the group most of
# its neighbours are in, else the north band. Once cells are placed (by_location), each new cell joins the
# fence that it stands in, and one in the logic column beside an SRAM stays free there.
proc join_groups { { by_location 0 } } {
  set block [ord::get_db_block]
  if { ![llength $::units] || !$::unit_fences } {
    return
  }
  set moves {}
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { $by_location } {
      set owner [region_at $block $inst]
      if { $owner != "" } {
        lappend moves $inst $owner
      }
      continue
    }
    set owner [unit_of [$inst getName]]
    if { $owner == "" } {
      set votes [dict create north 0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if { $group != "NULL" } {
            dict incr votes [$group getName]
          }
        }
      }
      set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    lappend moves $inst $owner
  }
  foreach {inst owner} $moves {
    [$block findGroup $owner] addInst $inst
  }
  puts "[expr {[llength $moves] / 2}] new cells joined the fences"
}

proc region_at { block inst } {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach bound [$region getBoundaries] {
      if { $x >= [$bound xMin] && $x < [$bound xMax] && $y >= [$bound yMin] && $y < [$bound yMax] } {
        return [$region getName]
      }
    }
  }
  return ""
}

# CLOCK ARRIVALS
# Latest rising arrival at the slow corner, flip-flops and macro clock pins apart.
proc report_clock_latency_summary { stage } {
  set lines {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach kind {registers macros} {
      set arrivals {}
      foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
        set macro [get_property [get_cells -of_objects $pin] is_macro]
        if { ($kind == "macros") != $macro } {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if { $arrival != "" && $arrival < 1e20 } {
          lappend arrivals $arrival
        }
      }
      if { ![llength $arrivals] } {
        continue
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend lines [format "%-10s %-9s %5d pins  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
        $name $kind [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    }
  }
  set file [open $::build/$stage.clock.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
