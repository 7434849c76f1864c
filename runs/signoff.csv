name,figure,value
bmd,bench_cycles,10676
bmd,bench_output_gbps,4.8
bmd,cell_area_um2,321859
bmd,core_area_um2,2.41802e+06
bmd,die_area_um2,2.58476e+06
bmd,excepted_endpoints,2002
bmd,exceptions,26
bmd,hold_slack_ns,0.093918
bmd,max_delays_ns,13.333
bmd,period_ns,13.333
bmd,power_mw,79.4497
bmd,setup_slack_ns,0.883265
bmd,synth_cells,26558
bmd,timed_endpoints,23904
bmd,wire_length_um,1.9708e+06
bmd_eco,bench_cycles,10676
bmd_eco,bench_output_gbps,4.8
bmd_eco,bench_pair_cycles,3413
bmd_eco,bench_pair_output_gbps,4.8
bmd_eco,cell_area_um2,322781
bmd_eco,core_area_um2,2.41802e+06
bmd_eco,die_area_um2,2.58476e+06
bmd_eco,excepted_endpoints,2008
bmd_eco,exceptions,26
bmd_eco,hold_slack_ns,0.093915
bmd_eco,max_delays_ns,13.333
bmd_eco,period_ns,13.333
bmd_eco,power_mw,79.5319
bmd_eco,setup_slack_ns,0.784936
bmd_eco,synth_cells,26569
bmd_eco,timed_endpoints,23918
bmd_eco,wire_length_um,1.97974e+06
