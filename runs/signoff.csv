name,figure,value
bmd,bench_cycles,10694
bmd,bench_output_gbps,4.8
bmd,cell_area_um2,338027
bmd,core_area_um2,2.44184e+06
bmd,die_area_um2,2.61468e+06
bmd,excepted_endpoints,2072
bmd,exceptions,26
bmd,hold_slack_ns,0.125801
bmd,max_delays_ns,13.333
bmd,period_ns,13.333
bmd,power_mw,80.8436
bmd,setup_slack_ns,1.77057
bmd,synth_cells,26679
bmd,timed_endpoints,24180
bmd,wire_length_um,2.01949e+06
bmd80,bench_cycles,10694
bmd80,bench_output_gbps,4.8
bmd80,cell_area_um2,346029
bmd80,core_area_um2,2.44184e+06
bmd80,die_area_um2,2.61468e+06
bmd80,excepted_endpoints,2072
bmd80,exceptions,26
bmd80,hold_slack_ns,0.116359
bmd80,max_delays_ns,12.5
bmd80,period_ns,12.5
bmd80,power_mw,86.5892
bmd80,setup_slack_ns,1.64493
bmd80,synth_cells,26747
bmd80,timed_endpoints,24142
bmd80,wire_length_um,2.0607e+06
bmd80_eco,bench_cycles,10694
bmd80_eco,bench_output_gbps,4.8
bmd80_eco,bench_pair_cycles,3423
bmd80_eco,bench_pair_output_gbps,4.8
bmd80_eco,cell_area_um2,346029
bmd80_eco,core_area_um2,2.44184e+06
bmd80_eco,die_area_um2,2.61468e+06
bmd80_eco,excepted_endpoints,2076
bmd80_eco,exceptions,26
bmd80_eco,hold_slack_ns,0.11642
bmd80_eco,max_delays_ns,12.5
bmd80_eco,period_ns,12.5
bmd80_eco,power_mw,86.6561
bmd80_eco,setup_slack_ns,1.64114
bmd80_eco,synth_cells,26754
bmd80_eco,timed_endpoints,24146
bmd80_eco,wire_length_um,2.06748e+06
bmd_eco,bench_cycles,10694
bmd_eco,bench_output_gbps,4.8
bmd_eco,bench_pair_cycles,3423
bmd_eco,bench_pair_output_gbps,4.8
bmd_eco,cell_area_um2,338027
bmd_eco,core_area_um2,2.44184e+06
bmd_eco,die_area_um2,2.61468e+06
bmd_eco,excepted_endpoints,2076
bmd_eco,exceptions,26
bmd_eco,hold_slack_ns,0.12679
bmd_eco,max_delays_ns,13.333
bmd_eco,period_ns,13.333
bmd_eco,power_mw,80.9211
bmd_eco,setup_slack_ns,1.77635
bmd_eco,synth_cells,26732
bmd_eco,timed_endpoints,24184
bmd_eco,wire_length_um,2.02826e+06
