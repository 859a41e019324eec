source $::env(FLOW_DIR)/common.tcl
set stage stray_cell.odb

read_db $build/4_pdn.odb
set block [ord::get_db_block]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] stray_buffer]
foreach cell [$block getInsts] {
  if { [[$cell getMaster] isBlock] } {
    set box [$cell getBBox]
    break
  }
}
$inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$inst setPlacementStatus PLACED
connect_supplies
set build $::env(FAULT_DIR)
check_supplies
