source $::env(FLOW_DIR)/common.tcl

# Placement parasitics stand in for extraction, one SPEF a corner (NAME_slow.spef, NAME_fast.spef).
read_views {slow fast}
read_db $::env(ODB)
source $::env(FLOW_DIR)/rc.tcl
file mkdir $::env(OUT_DIR)
write_verilog $::env(OUT_DIR)/$design.v
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/$design.spef
