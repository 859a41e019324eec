source $::env(FLOW_DIR)/common.tcl
set stage 7_cts.odb
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/legalize.tcl

load_stage 6_place.odb
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Held off the tree while it is built, then tapped from an upper level of it, so each SRAM clocks
# ahead of the registers around it. That gives the 6.6 ns read path and the input hold their margin.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets
source $::env(FLOW_DIR)/rc.tcl

# The tree's buffers are legalized before the SRAM taps and repair, so both see their real places.
join_groups 1
join_over_macros
detailed_placement -max_displacement {800 400}

# SRAM TAPS
# The tap is the clock buffer nearest the SRAM's clock pins among those two levels above the leaves.
proc buffer_levels { root } {
  set levels [dict create]
  set frontier [list $root]
  set level 0
  while { [llength $frontier] } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
          continue
        }
        set output [[$inst findITerm X] getNet]
        if { $output == "NULL" } {
          continue
        }
        dict set levels $inst $level
        lappend next $output
      }
    }
    set frontier $next
    incr level
  }
  return $levels
}

proc tap_srams { sram_clock_pins } {
  set block [ord::get_db_block]
  set levels [buffer_levels [[$block findBTerm $::sram_clock] getNet]]
  set depth [tcl::mathfunc::max {*}[dict values $levels]]
  set tap_level [expr {max(0, $depth - $::sram_tap_lift)}]
  set taps {}
  dict for {inst level} $levels {
    if { $level == $tap_level } {
      lappend taps $inst
    }
  }
  puts "core tree: [dict size $levels] buffers in [expr {$depth + 1}] levels, SRAMs tapped at level $tap_level"

  set buffer_master [[$block getDataBase] findMaster sg13g2_buf_8]
  set drivers {}
  foreach {iterm old} $sram_clock_pins {
    set inst [$iterm getInst]
    set name [$inst getName]_clock
    if { ![dict exists $drivers $name] } {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] - 4000}]
      set best ""
      set best_distance 1e18
      foreach tap $taps {
        lassign [$tap getLocation] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if { $distance < $best_distance } {
          set best $tap
          set best_distance $distance
        }
      }
      # Buffer and net take different names, since a netlist may not give one name to both.
      set driver [odb::dbInst_create $block $buffer_master ${name}_buffer]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      [$driver findITerm A] connect [[$best findITerm X] getNet]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$driver findITerm X] connect $net
      dict set drivers $name $net
      puts "[$inst getName] clocked from [$best getName], [format %.0f [expr {$best_distance / 1000.0}]] um away"
    }
    $iterm connect [dict get $drivers $name]
  }
}

if { [llength $sram_clock_pins] } {
  tap_srams $sram_clock_pins
}
connect_supplies

# TIMING REPAIR
# The SDC is read again with the tree in place, so port budgets count from the clock's real arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency_summary 7_cts.before_repair
repair_setup 0.05
repair_timing -hold -hold_margin 0.08
join_groups 1
join_over_macros

# LEGALIZATION
detailed_placement -max_displacement {800 400}
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies
report_timing_summary 7_cts
report_clock_latency_summary 7_cts
write_db $build/$stage
