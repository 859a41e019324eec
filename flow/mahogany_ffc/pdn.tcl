set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 runs over the whole die and carries the top's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 30.24 -offset 7.56
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# PARTITIONS
define_pdn_grid -name partition -macro -cells ffc_stripe -grid_over_boundary
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}
