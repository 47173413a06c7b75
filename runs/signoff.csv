name,figure,value
rlm,bench_steady_end_ns,72073.8
rlm,bench_steady_start_ns,36535.7
rlm,bench_symbol_cycles,13104
rlm,bench_symbol_cycles_133,6384
rlm,bench_symbol_cycles_217,10416
rlm,cell_area_um2,15264.4
rlm,core_area_um2,49579.9
rlm,die_area_um2,50550.6
rlm,excepted_endpoints,11180
rlm,exceptions,32
rlm,hold_slack_ns,0.008048
rlm,max_delays_ns,50.626
rlm,period_ns,0.626
rlm,power_mw,103.978
rlm,setup_slack_ns,0.012694
rlm,synth_cells,87044
rlm,timed_endpoints,127626
rlm,wire_length_um,555695
