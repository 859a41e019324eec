set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The Metal5 straps are the partition's supply pins. Their 30 um pitch puts a VDD strap across
# the 47 um periphery section of every SRAM VDD! pin as well as its VDDARRAY! pins.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 30.24 -offset 7.56 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# SRAMS
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
