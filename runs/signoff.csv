name,figure,value
nprach,bench_cycles_per_candidate,56
nprach,bench_window_cycles_per_candidate,64.19
nprach,cell_area_um2,9156.24
nprach,core_area_um2,33592.3
nprach,die_area_um2,35261.7
nprach,excepted_endpoints,760
nprach,exceptions,14
nprach,hold_slack_ns,0.00543
nprach,max_delays_ns,0.889
nprach,period_ns,0.889
nprach,power_mw,63.7739
nprach,setup_slack_ns,0.025743
nprach,synth_cells,58809
nprach,timed_endpoints,38244
nprach,wire_length_um,503767
