# WIRE ESTIMATES
# Per-um values correlated against extraction for this kit in the OpenROAD flow scripts
# (platforms/ihp-sg13g2/setRC.tcl). The tech LEF sheet values read about 2 to 5 times lower.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
