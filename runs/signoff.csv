name,figure,value
rlm,bench_steady_end_ns,72073.8
rlm,bench_steady_start_ns,36535.7
rlm,bench_symbol_cycles,13104
rlm,bench_symbol_cycles_133,6384
rlm,bench_symbol_cycles_217,10416
rlm,cell_area_um2,15412.2
rlm,core_area_um2,49579.9
rlm,die_area_um2,50550.6
rlm,excepted_endpoints,11188
rlm,exceptions,32
rlm,hold_slack_ns,0.01022
rlm,max_delays_ns,50.678
rlm,period_ns,0.678
rlm,power_mw,96.818
rlm,setup_slack_ns,0.021687
rlm,synth_cells,88990
rlm,timed_endpoints,127639
rlm,wire_length_um,552947
