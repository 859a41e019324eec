# SCAN CHAINS
# Sourced by place.tcl on the globally placed database, ahead of repair, so the chain nets are buffered
# and legalized with the rest. Chains follow a serpentine through bands of the placement, one clock each.
set block [ord::get_db_block]
set band_height 20.0

proc chain_order { insts } {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 1000.0 / $::band_height)}]
    lappend rows [list $band $x $inst]
  }
  set ordered {}
  set current -1
  set row {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $item band x inst
    if { $band != $current } {
      if { [llength $row] } {
        lappend ordered {*}[expr {$current % 2 ? [lreverse $row] : $row}]
      }
      set current $band
      set row {}
    }
    lappend row $inst
  }
  if { [llength $row] } {
    lappend ordered {*}[expr {$current % 2 ? [lreverse $row] : $row}]
  }
  return $ordered
}

proc output_net { inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $pin connect $net
  }
  return $net
}

# A synchronizer's first stage may resolve late in shift as in capture, so no chain ends on one.
proc first_stage { inst } {
  return [string match {*g_stage\[0\]*} [$inst getName]]
}

# FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks]
  if { [llength $clocks] != 1 } {
    error "scan flop $name has [llength $clocks] clocks"
  }
  dict lappend flops [get_name $clocks] $inst
  [$inst findITerm SCD] disconnect
}

# CHAIN PORTS
# The port's own net, or the net behind its port buffer where placement added one.
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [string match sg13g2_buf* [$master getName]] } {
      set inst [$iterm getInst]
      if { [$bterm getIoType] == "INPUT" } {
        return [[$inst findITerm X] getNet]
      }
      return [list buffer [$inst findITerm A]]
    }
  }
  if { [$bterm getIoType] == "INPUT" } {
    return $net
  }
  return [list port $bterm]
}

# SPLIT AND STITCH
set chains_of [dict create]
foreach {chain clock} $scan_chains {
  dict lappend chains_of $clock $chain
}
dict for {clock chains} $chains_of {
  if { ![dict exists $flops $clock] } {
    error "no scan flops on $clock for chains $chains"
  }
  set ordered [chain_order [dict get $flops $clock]]
  dict unset flops $clock
  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set members [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    while { [first_stage [lindex $members end]] } {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    lassign [port_net "scan_out\[$chain\]"] kind object
    if { $kind == "buffer" } {
      $object disconnect
      $object connect $previous
    } else {
      set old [$object getNet]
      $object disconnect
      $object connect $previous
      if { $old != "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
        odb::dbNet_destroy $old
      }
    }
    puts "chain $chain on $clock: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
if { [dict size $flops] } {
  error "scan flops on clocks without a chain: [dict keys $flops]"
}

# Ties and nets that the provisional hookup left without a load
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 } {
    set inst [[lindex $iterms 0] getInst]
    if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
