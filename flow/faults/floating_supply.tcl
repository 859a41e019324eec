source $::env(FLOW_DIR)/common.tcl
set stage floating_supply.odb

read_db $build/4_pdn.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
set build $::env(FAULT_DIR)
check_supplies
