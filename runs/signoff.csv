name,figure,value
rlm,bench_steady_end_ns,72073.8
rlm,bench_steady_start_ns,36535.7
rlm,bench_symbol_cycles,13104
rlm,bench_symbol_cycles_133,6384
rlm,bench_symbol_cycles_217,10416
rlm,cell_area_um2,15468
rlm,core_area_um2,49579.9
rlm,die_area_um2,50550.6
rlm,excepted_endpoints,43132
rlm,exceptions,31
rlm,hold_slack_ns,0.007498
rlm,max_delays_ns,50.626
rlm,period_ns,0.626
rlm,power_mw,105.55
rlm,setup_slack_ns,0.010789
rlm,synth_cells,87630
rlm,timed_endpoints,144130
rlm,wire_length_um,557809
