source $::env(FLOW_DIR)/common.tcl

read_db $build/$::env(ODB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/[file rootname $::env(ODB)].png
