name,figure,value
ffc_stripe,bench_latency_cycles,1575.6
ffc_stripe,bench_mpixel_per_s,460
ffc_stripe,cell_area_um2,660015
ffc_stripe,core_area_um2,1.6003e+06
ffc_stripe,die_area_um2,1.64711e+06
ffc_stripe,excepted_endpoints,1092
ffc_stripe,exceptions,25
ffc_stripe,hold_slack_ns,0.087694
ffc_stripe,max_delays_ns,109.721
ffc_stripe,period_ns,8.695
ffc_stripe,power_mw,71.0145
ffc_stripe,setup_slack_ns,-1.60218
ffc_stripe,synth_cells,34894
ffc_stripe,timed_endpoints,17745
ffc_stripe,wire_length_um,2.48476e+06
