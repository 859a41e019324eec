source $::env(FLOW_DIR)/common.tcl
set stage final.odb

read_physical
read_db $build/$::env(ROUTED).odb

# HAND-OFF VIEWS
write_db $build/final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
write_def $build/final.def
