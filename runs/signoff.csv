name,figure,value
qtr,bench_cycles,13087
qtr,bench_full_end_ns,81454
qtr,bench_full_start_ns,16006
qtr,bench_idle_end_ns,93403
qtr,bench_idle_start_ns,85403
qtr,bench_latency_cycles,8
qtr,bench_restart_cycles,18
qtr,bench_rx_lost_clear_ns,111
qtr,bench_rx_lost_flag_ns,131
qtr,bench_symbols_per_cycle,4
qtr,cell_area_um2,918221
qtr,core_area_um2,2.92207e+06
qtr,die_area_um2,2.99758e+06
qtr,excepted_endpoints,760
qtr,exceptions,31
qtr,hold_slack_ns,0.098694
qtr,max_delays_ns,33.089
qtr,period_ns,7.272
qtr,power_mw,164.346
qtr,setup_slack_ns,0.63445
qtr,synth_cells,79257
qtr,throughput_msym_s,550.055
qtr,timed_endpoints,23755
qtr,wire_length_um,2.53462e+06
qtr_g600,bench_cycles,13360
qtr_g600,bench_full_end_ns,75366
qtr_g600,bench_full_start_ns,15372
qtr_g600,bench_idle_end_ns,87306
qtr_g600,bench_idle_start_ns,79306
qtr_g600,bench_latency_cycles,8
qtr_g600,bench_restart_cycles,20
qtr_g600,bench_rx_lost_clear_ns,98
qtr_g600,bench_rx_lost_flag_ns,139
qtr_g600,bench_symbols_per_cycle,4
qtr_g600,cell_area_um2,918221
qtr_g600,core_area_um2,2.92207e+06
qtr_g600,die_area_um2,2.99758e+06
qtr_g600,excepted_endpoints,760
qtr_g600,exceptions,31
qtr_g600,hold_slack_ns,0.098694
qtr_g600,max_delays_ns,31.998
qtr_g600,period_ns,6.666
qtr_g600,power_mw,179.112
qtr_g600,setup_slack_ns,0.046649
qtr_g600,synth_cells,79257
qtr_g600,throughput_msym_s,600.06
qtr_g600,timed_endpoints,23755
qtr_g600,wire_length_um,2.53462e+06
