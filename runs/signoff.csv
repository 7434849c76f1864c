name,figure,value
bmd,bench_cycles,10676
bmd,bench_output_gbps,4.8
bmd,cell_area_um2,336974
bmd,core_area_um2,2.44184e+06
bmd,die_area_um2,2.61468e+06
bmd,excepted_endpoints,2050
bmd,exceptions,26
bmd,hold_slack_ns,0.098325
bmd,max_delays_ns,13.333
bmd,period_ns,13.333
bmd,power_mw,80.2016
bmd,setup_slack_ns,1.72216
bmd,synth_cells,26558
bmd,timed_endpoints,24030
bmd,wire_length_um,1.90897e+06
bmd_eco,bench_cycles,10676
bmd_eco,bench_output_gbps,4.8
bmd_eco,bench_pair_cycles,3413
bmd_eco,bench_pair_output_gbps,4.8
bmd_eco,cell_area_um2,336974
bmd_eco,core_area_um2,2.44184e+06
bmd_eco,die_area_um2,2.61468e+06
bmd_eco,excepted_endpoints,2054
bmd_eco,exceptions,26
bmd_eco,hold_slack_ns,0.099795
bmd_eco,max_delays_ns,13.333
bmd_eco,period_ns,13.333
bmd_eco,power_mw,80.2704
bmd_eco,setup_slack_ns,1.62189
bmd_eco,synth_cells,26569
bmd_eco,timed_endpoints,24036
bmd_eco,wire_length_um,1.91572e+06
