source $::env(FLOW_DIR)/common.tcl

read_db $build/6_place.odb
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_place.png
