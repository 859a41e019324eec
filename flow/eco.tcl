source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/extract.tcl
set stage 10_eco.odb

load_stage 9_route.odb
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# REBUFFER CHAINS
# Repair at global route can string dozens of single-load rebuffer cells in a row and then leave them on
# a critical path: in run stripe-flip 27 buf_1 in series put 3.3 ns on the detector's pixel into stage 1.
# The router would crash if they were removed there, so chains of three or more go here, ahead of the new
# global route. Shorter runs and rebuffer cells that part a net are kept.
set next_in_chain [dict create]
set single {}
foreach inst [$block getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] == 1 } {
    dict set next_in_chain $inst [lindex $loads 0]
  }
}
set has_previous [dict create]
dict for {inst load} $next_in_chain {
  if { [dict exists $next_in_chain $load] } {
    dict set has_previous $load 1
  }
}
set chained {}
dict for {inst load} $next_in_chain {
  if { [dict exists $has_previous $inst] } {
    continue
  }
  set chain [list $inst]
  while { [dict exists $next_in_chain [lindex $chain end]] && [dict exists $next_in_chain [dict get $next_in_chain [lindex $chain end]]] } {
    lappend chain [dict get $next_in_chain [lindex $chain end]]
  }
  if { [llength $chain] >= 3 } {
    foreach member $chain {
      lappend chained [$member getName]
    }
  }
}
puts "[llength $chained] rebuffer cells in chains of three or more removed"
if { [llength $chained] } {
  remove_buffers {*}$chained
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_routed $build/10_eco.before_repair.spef {slow fast}
report_timing_summary_routed 10_eco.before_repair

# REGISTERS ON BRANCH NETS
# The tree builder can hang a register on a net between tree buffers, where it is clocked a stage
# early and sees the branch's slew. On the routed tree of run fix-2.1 twelve registers of the
# partition hung so. The five earliest flip-flops of the partition were among them, 0.14 ns before
# the next, which took the core clock's flat skew to 0.803 ns, and word[12]_reg saw 152.78 ps of
# clock slew at typical. Each such register takes its clock through a buffer of its own beside it,
# as the top's registers on its trunk do at the tree. Leaves that drive a useful-skew buffer beside
# their registers stay as they are.
set branch_buffer [[$block getDataBase] findMaster sg13g2_buf_4]
set branch_registers 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [string match *leaf* [$net getName]] } {
    continue
  }
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [string match sg13g2_buf* $master_name] } {
      incr buffers
    } elseif { [string match sg13g2_*df* $master_name] } {
      lappend sinks $iterm
    }
  }
  if { !$buffers } {
    continue
  }
  foreach sink $sinks {
    set register [$sink getInst]
    set buffer [odb::dbInst_create $block $branch_buffer [$register getName]_branch_clock_buffer]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set own [odb::dbNet_create $block [$register getName]_branch_clock]
    $own setSigType CLOCK
    [$buffer findITerm X] connect $own
    $sink disconnect
    $sink connect $own
    incr branch_registers
  }
}
puts "$branch_registers registers on branch clock nets clocked through a buffer of their own"

# USEFUL SKEW AT THE ECO
# Registers that the level's eco_skew.tcl names in eco_useful_skew take this many more sg13g2_buf_2 on
# their clock, on the routed tree. In run stripe-tieco stage 2's p_base[0] registers missed setup
# by up to 0.11 ns from stage 1 while the paths that they launch had 0.27 ns, and they clocked
# 0.1 ns before the partition's latest flip-flop.
source $::env(FLOW_DIR)/clock_balance.tcl
if { [file exists $::env(FLOW_DIR)/$design/eco_skew.tcl] } {
  source $::env(FLOW_DIR)/$design/eco_skew.tcl
}
if { [info exists eco_useful_skew] } {
  # Each entry names its buffers apart, since two entries may move registers of one leaf.
  set entry 0
  foreach {pattern count} $eco_useful_skew {
    incr entry
    set leaves [dict create]
    foreach inst [$block getInsts] {
      if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
        set clock [$inst findITerm CLK]
        dict lappend leaves [[$clock getNet] getName] $clock
      }
    }
    set moved 0
    dict for {leaf pins} $leaves {
      pad_sinks [$block findNet $leaf] $pins $count ${leaf}_skew$entry sg13g2_buf_2
      incr moved [llength $pins]
    }
    puts "$moved registers matching $pattern clocked through $count more buffers"
  }
}

# CLOCK BALANCE AT THE TOP
# Placement estimates put the top's long clock wires up to 0.4 ns away from the extraction (run
# top-tree), so the partition pins and the top's leaves are balanced here, on the extraction of the
# routed trees, without derates. Each early sink group moves behind buffers placed beside it, so the
# routed tree above it stays as it is. The partition pins are brought to the latest of them, and every
# leaf of the register tree to the partitions' mean flip-flop latency. A leaf later than the
# partitions' window takes buffers out of the chain ahead of the register tree's root.
if { [info exists block_clock] && [llength $hard_blocks] } {
  unset_timing_derate
  top_clock_sinks
  set latest [tcl::mathfunc::max {*}[lmap pin $block_pins { get_property $pin arrival_max_rise }]]
  set padded 0
  foreach pin $block_pins {
    set arrival [get_property $pin arrival_max_rise]
    set count [expr {int(round(($latest - $arrival) / $block_pin_step))}]
    puts [format "%s at %.3f ns of %.3f, %d buffers" [get_full_name $pin] $arrival $latest $count]
    if { $count > 0 } {
      set iterm [sta::sta_to_db_pin $pin]
      pad_sinks [$iterm getNet] [list $iterm] $count [[$iterm getInst] getName]_${block_clock}
      incr padded $count
    }
  }
  set target [expr {$latest + $inside}]

  # Leaves are keyed by the database net, since an STA name may not match the database's escaping.
  set leaves [dict create]
  foreach pin $registers {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $pin
  }
  set means [dict map {net pins} $leaves { mean_arrival $pins }]
  set last [tcl::mathfunc::max {*}[dict values $means]]
  set window [expr {$latest + [lindex $flop_latency([lindex $hard_blocks 0],$block_clock) 2]}]
  set chain {}
  foreach inst [$block getInsts] {
    if { [string match ${block_clock}_register_delay_*_buffer [$inst getName]] } {
      lappend chain [$inst getName]
    }
  }
  set removed [expr {min([llength $chain] - 1, max(0, int(ceil(($last - $window) / $register_step))))}]
  if { $removed > 0 } {
    remove_buffers {*}[lrange $chain 0 $removed-1]
  }
  set shift [expr {$removed * $register_step}]
  puts [format "top leaves: %d from %.3f to %.3f ns against %.3f ns, %d root buffers removed" \
    [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $last $target $removed]
  dict for {net mean} $means {
    set count [expr {int(round(($target - $mean + $shift) / $register_step))}]
    if { $count > 0 } {
      set db_net $net
      set sinks {}
      foreach iterm [$db_net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend sinks $iterm
        }
      }
      pad_sinks $db_net $sinks $count [$db_net getName]
      incr padded $count
    }
  }
  puts "$padded clock balance buffers"
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# REPAIR
# Fill comes out, repair sizes and buffers on the extracted parasitics, and the design is routed again.
remove_fillers

# SHARED TIE CELLS
# repair_tie_fanout gives every tied pin a cell of its own. In run stripe-clean that was 3,968 tiehi
# cells on the reset pins of flops without reset, 28,800 um2 or 4.2% of the partition's cells. The
# ties of one kind in one 50 um square are merged here, at most 16 pins a cell. Merged before
# placement (run stripe-ties), they changed the placement and its setup slack, so they go on the
# routed database, whose nets are all routed again below.
set tie_square [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
set tie_fanout 16
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set kept [dict create]
  set removed 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend loads $iterm
      }
    }
    lassign [$inst getLocation] x y
    set square [expr {$x / $tie_square}],[expr {$y / $tie_square}]
    if { [dict exists $kept $square] } {
      lassign [dict get $kept $square] target count
      if { $count + [llength $loads] <= $tie_fanout } {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $target
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set kept $square [list $target [expr {$count + [llength $loads]}]]
        incr removed
        continue
      }
    }
    dict set kept $square [list $net [llength $loads]]
  }
  puts "$master: $removed cells merged into [dict size $kept] squares"
}

# Repair estimates the nets that it changes from global routes, which a loaded database lacks, so
# every net is routed globally once more before the incremental session.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion
global_route -start_incremental

# RESET FAN-OUT
# Repair sizes for setup but leaves the buffers that fan core_rst_n out to every register at the size
# that repair_design chose, and the reset then misses its recovery check by about 0.4 ns. Each buffer
# of that tree is taken to the strongest of the sizes in use.
set reset_buffers 0
set frontier [list [[$block findBTerm core_rst_n] getNet]]
set strong [[$block getDataBase] findMaster sg13g2_buf_8]
while { [llength $frontier] } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* $master] } {
        continue
      }
      if { $master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} } {
        $inst swapMaster $strong
        incr reset_buffers
      }
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set frontier $next
}
puts "$reset_buffers reset fan-out buffers sized up"

# ELECTRICAL MISSES
# Global-route estimates miss some long nets, and repair here adds no buffer, so the driver of each net
# over the flow's slew or capacitance limit on the extracted parasitics takes the next size up. A size
# up also raises the pin's own capacitance limit (0.3 pF for _1 cells, 0.6 pF for _2).
# A second pass takes the nets that the first pass loaded with larger input pins.
foreach pass {1 2} {
  with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
  set drivers [dict create]
  foreach line [split $violations \n] {
    if { ![string match *(VIOLATED)* $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { ![llength $pin] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { ![llength $net] } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  set sized_up 0
  foreach inst [dict keys $drivers] {
    if { [$inst getFirstOutput] == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [[[$inst getFirstOutput] getNet] getSigType] == "CLOCK" } {
      continue
    }
    if { ![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family size] } {
      continue
    }
    foreach larger {2 4 8 16} {
      set master [[$block getDataBase] findMaster ${family}_$larger]
      set barred [llength [lmap pattern $dont_use { if { [string match $pattern ${family}_$larger] } { set pattern } else { continue } }]]
      if { $larger > $size && $master != "NULL" && !$barred } {
        $inst swapMaster $master
        incr sized_up
        break
      }
    }
  }
  puts "pass $pass: [dict size $drivers] drivers over the slew or capacitance limit, $sized_up sized up"
}

# LONG REGISTER OUTPUTS
# A flip-flop that drives a long net on a path short of the margin takes a sg13g2_buf_8 beside it,
# because repair here only sizes and the largest scan flop is a _2. In run stripe-n stage 1's
# out_value[0] drove 0.19 pF over 384 um, which cost 0.82 ns to its Q and 0.41 ns more in the
# buffer at the far end, and stage 2's p_base[0] missed setup by 0.147 ns at slow.
set long_output_span [expr {round(150.0 * [$block getDbUnitsPerMicron])}]
set long_outputs {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if { $output == "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
    continue
  }
  set net [$output getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $span > $long_output_span && [get_property [get_pins [$inst getName]/Q] slack_max] < 0.25 } {
    lappend long_outputs $inst
  }
}
set driver [[$block getDataBase] findMaster sg13g2_buf_8]
set long_output_buffers 0
foreach inst $long_outputs {
  set net [[$inst findITerm Q] getNet]
  set buffer [odb::dbInst_create $block $driver long_output_[incr long_output_buffers]_buffer]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block long_output_$long_output_buffers]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}
puts "[llength $long_outputs] long register outputs buffered"

# Repair only sizes cells and swaps pins here. The SPEF covers no net that repair makes, so in run
# stripe-rc repair_design built fan-out trees of buf_1 at 0.9 ns a stage that repair took for
# unloaded, and setup went from -0.406 to -1.109 ns. Repair on global-route estimates instead
# stopped on EST-0104 and RSZ-0074. Buffers for slew and capacitance go in at global route.
# The margin covers the detailed route that follows, which routes every net again.
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -hold -hold_margin 0.03
partition_output_diodes
detailed_placement -max_displacement {800 400}

global_route -end_incremental -allow_congestion

# The router cannot take up some of its own earlier wires (DRT-1010, a non-orthogonal jog at a pin),
# so every signal net is routed again in detail along the new global routes.
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
detailed_route -output_drc $build/10_eco.drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# Up to three rounds of antenna repair: in run stripe-flip one round left a net at a ratio of 563.
for {set round 0} {[check_antennas -report_file $build/10_eco.antenna.rpt] > 0 && $round < 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route -output_drc $build/10_eco.drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
}

connect_supplies
check_supplies
write_db $build/$stage

# TIMING AFTER THE ECO
extract_routed $build/10_eco.spef {slow fast}
report_timing_summary_routed 10_eco
