name,figure,value
nprach,bench_cycles_per_candidate,56
nprach,bench_window_cycles_per_candidate,64.19
nprach,cell_area_um2,8927.86
nprach,core_area_um2,33592.3
nprach,die_area_um2,35261.7
nprach,excepted_endpoints,760
nprach,exceptions,14
nprach,hold_slack_ns,0.012089
nprach,max_delays_ns,0.889
nprach,period_ns,0.889
nprach,power_mw,64.3022
nprach,setup_slack_ns,0.041019
nprach,synth_cells,58176
nprach,timed_endpoints,38244
nprach,wire_length_um,513295
nprach_eco1,bench_cycles_per_candidate,56
nprach_eco1,bench_window_cycles_per_candidate,64.19
nprach_eco1,cell_area_um2,8932
nprach_eco1,core_area_um2,33592.3
nprach_eco1,die_area_um2,35261.7
nprach_eco1,excepted_endpoints,760
nprach_eco1,exceptions,14
nprach_eco1,hold_slack_ns,0.012089
nprach_eco1,max_delays_ns,0.889
nprach_eco1,period_ns,0.889
nprach_eco1,power_mw,64.3035
nprach_eco1,setup_slack_ns,0.028854
nprach_eco1,synth_cells,58309
nprach_eco1,timed_endpoints,38244
nprach_eco1,wire_length_um,513753
