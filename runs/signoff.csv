name,figure,value
bmd,bench_cycles,10676
bmd,bench_output_gbps,4.8
bmd,cell_area_um2,321754
bmd,core_area_um2,2.53825e+06
bmd,die_area_um2,2.79733e+06
bmd,excepted_endpoints,2002
bmd,exceptions,26
bmd,hold_slack_ns,0.091395
bmd,max_delays_ns,13.333
bmd,period_ns,13.333
bmd,power_mw,83.2792
bmd,setup_slack_ns,0.520339
bmd,synth_cells,22721
bmd,timed_endpoints,23924
bmd,wire_length_um,2.6853e+06
