name,figure,value
bmd,bench_cycles,10676
bmd,bench_output_gbps,4.8
bmd,cell_area_um2,317779
bmd,core_area_um2,2.53825e+06
bmd,die_area_um2,2.79733e+06
bmd,excepted_endpoints,2002
bmd,exceptions,26
bmd,hold_slack_ns,0.098494
bmd,max_delays_ns,13.333
bmd,period_ns,13.333
bmd,power_mw,82.8001
bmd,setup_slack_ns,0.889087
bmd,synth_cells,22721
bmd,timed_endpoints,23924
bmd,wire_length_um,2.68522e+06
