name,figure,value
bmd,bench_cycles,10676
bmd,bench_output_gbps,4.8
bmd,cell_area_um2,314998
bmd,core_area_um2,2.53825e+06
bmd,die_area_um2,2.79733e+06
bmd,excepted_endpoints,2002
bmd,exceptions,26
bmd,hold_slack_ns,0.091953
bmd,max_delays_ns,13.333
bmd,period_ns,13.333
bmd,power_mw,82.1503
bmd,setup_slack_ns,0.390281
bmd,synth_cells,22721
bmd,timed_endpoints,23924
bmd,wire_length_um,2.64966e+06
bmd_eco,bench_cycles,10676
bmd_eco,bench_output_gbps,4.8
bmd_eco,bench_pair_cycles,3413
bmd_eco,bench_pair_output_gbps,4.8
bmd_eco,cell_area_um2,315855
bmd_eco,core_area_um2,2.53825e+06
bmd_eco,die_area_um2,2.79733e+06
bmd_eco,excepted_endpoints,2008
bmd_eco,exceptions,26
bmd_eco,hold_slack_ns,0.091954
bmd_eco,max_delays_ns,13.333
bmd_eco,period_ns,13.333
bmd_eco,power_mw,82.2343
bmd_eco,setup_slack_ns,0.390051
bmd_eco,synth_cells,22692
bmd_eco,timed_endpoints,23938
bmd_eco,wire_length_um,2.65964e+06
