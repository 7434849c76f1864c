name,figure,value
bmd,bench_cycles,10688
bmd,bench_output_gbps,4.8
bmd,cell_area_um2,341445
bmd,core_area_um2,2.44184e+06
bmd,die_area_um2,2.61468e+06
bmd,excepted_endpoints,2072
bmd,exceptions,26
bmd,hold_slack_ns,0.123668
bmd,max_delays_ns,13.333
bmd,period_ns,13.333
bmd,power_mw,81.2209
bmd,setup_slack_ns,1.81701
bmd,synth_cells,26747
bmd,timed_endpoints,24156
bmd,wire_length_um,2.08639e+06
bmd80,bench_cycles,10688
bmd80,bench_output_gbps,4.8
bmd80,cell_area_um2,343453
bmd80,core_area_um2,2.44184e+06
bmd80,die_area_um2,2.61468e+06
bmd80,excepted_endpoints,2072
bmd80,exceptions,26
bmd80,hold_slack_ns,0.120638
bmd80,max_delays_ns,12.5
bmd80,period_ns,12.5
bmd80,power_mw,86.1041
bmd80,setup_slack_ns,1.51157
bmd80,synth_cells,26584
bmd80,timed_endpoints,24130
bmd80,wire_length_um,1.94565e+06
bmd80_eco,bench_cycles,10688
bmd80_eco,bench_output_gbps,4.8
bmd80_eco,bench_pair_cycles,3420
bmd80_eco,bench_pair_output_gbps,4.8
bmd80_eco,cell_area_um2,343453
bmd80_eco,core_area_um2,2.44184e+06
bmd80_eco,die_area_um2,2.61468e+06
bmd80_eco,excepted_endpoints,2076
bmd80_eco,exceptions,26
bmd80_eco,hold_slack_ns,0.120618
bmd80_eco,max_delays_ns,12.5
bmd80_eco,period_ns,12.5
bmd80_eco,power_mw,86.1828
bmd80_eco,setup_slack_ns,1.50982
bmd80_eco,synth_cells,26917
bmd80_eco,timed_endpoints,24134
bmd80_eco,wire_length_um,1.95485e+06
bmd_eco,bench_cycles,10688
bmd_eco,bench_output_gbps,4.8
bmd_eco,bench_pair_cycles,3420
bmd_eco,bench_pair_output_gbps,4.8
bmd_eco,cell_area_um2,341445
bmd_eco,core_area_um2,2.44184e+06
bmd_eco,die_area_um2,2.61468e+06
bmd_eco,excepted_endpoints,2076
bmd_eco,exceptions,26
bmd_eco,hold_slack_ns,0.123666
bmd_eco,max_delays_ns,13.333
bmd_eco,period_ns,13.333
bmd_eco,power_mw,81.285
bmd_eco,setup_slack_ns,1.81297
bmd_eco,synth_cells,26532
bmd_eco,timed_endpoints,24160
bmd_eco,wire_length_um,2.09273e+06
