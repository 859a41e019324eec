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
mahogany_ffc,bench_latency_cycles,1575.6
mahogany_ffc,bench_mpixel_per_s,460
mahogany_ffc,cell_area_um2,73434.2
mahogany_ffc,core_area_um2,7.24827e+06
mahogany_ffc,die_area_um2,7.34386e+06
mahogany_ffc,excepted_endpoints,1098
mahogany_ffc,exceptions,39
mahogany_ffc,hold_slack_ns,-0.879735
mahogany_ffc,max_delays_ns,146.39
mahogany_ffc,period_ns,8.695
mahogany_ffc,power_mw,291.406
mahogany_ffc,setup_slack_ns,-1.57801
mahogany_ffc,synth_cells,2289
mahogany_ffc,timed_endpoints,3754
mahogany_ffc,wire_length_um,564820
