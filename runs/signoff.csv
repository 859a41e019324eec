name,figure,value
ffc_stripe,cell_area_um2,6.3373e+05
ffc_stripe,core_area_um2,1.6685e+06
ffc_stripe,die_area_um2,1.7163e+06
ffc_stripe,excepted_endpoints,1150
ffc_stripe,exceptions,25
ffc_stripe,hold_slack_ns,0.063706
ffc_stripe,max_delays_ns,109.72
ffc_stripe,period_ns,8.695
ffc_stripe,power_mw,57.794
ffc_stripe,setup_slack_ns,0.12982
ffc_stripe,synth_cells,35156
ffc_stripe,timed_endpoints,17697
ffc_stripe,wire_length_um,2.4401e+06
mahogany_ffc,bench_latency_cycles,1575.6
mahogany_ffc,bench_mpixel_per_s,460
mahogany_ffc,bench_skew_words,8.02
mahogany_ffc,bench_widest_skew_words,8.94
mahogany_ffc,cell_area_um2,70298.9
mahogany_ffc,core_area_um2,7.538e+06
mahogany_ffc,die_area_um2,7.63545e+06
mahogany_ffc,excepted_endpoints,1124
mahogany_ffc,exceptions,39
mahogany_ffc,hold_slack_ns,0.080591
mahogany_ffc,max_delays_ns,146.39
mahogany_ffc,period_ns,8.695
mahogany_ffc,power_mw,234.854
mahogany_ffc,setup_slack_ns,0.624923
mahogany_ffc,synth_cells,2322
mahogany_ffc,timed_endpoints,3818
mahogany_ffc,wire_length_um,545535
mahogany_ffc_eco1,bench_latency_cycles,1575.6
mahogany_ffc_eco1,bench_mpixel_per_s,460
mahogany_ffc_eco1,bench_skew_words,8.02
mahogany_ffc_eco1,bench_widest_skew_words,8.94
mahogany_ffc_eco1,cell_area_um2,75479
mahogany_ffc_eco1,core_area_um2,7.7539e+06
mahogany_ffc_eco1,die_area_um2,7.85272e+06
mahogany_ffc_eco1,excepted_endpoints,1126
mahogany_ffc_eco1,exceptions,39
mahogany_ffc_eco1,hold_slack_ns,0.055041
mahogany_ffc_eco1,max_delays_ns,146.39
mahogany_ffc_eco1,period_ns,8.695
mahogany_ffc_eco1,power_mw,280.801
mahogany_ffc_eco1,setup_slack_ns,0.219246
mahogany_ffc_eco1,synth_cells,2362
mahogany_ffc_eco1,timed_endpoints,3819
mahogany_ffc_eco1,wire_length_um,578598
