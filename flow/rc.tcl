# WIRE ESTIMATES
# Per-um values correlated against extraction for this kit in the OpenROAD flow scripts
# (platforms/ihp-sg13g2/setRC.tcl). The tech LEF sheet values read about 2 to 5 times lower.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

# Global-route estimates take their values per layer. Left at the tech LEF's, the partition read
# +0.06 ns at global route and -1.18 ns once extracted, so repair never saw its worst paths.
# The values are from the same correlation, with Metal1's capacitance as a small positive number.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
