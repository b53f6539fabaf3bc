name,figure,value
qtr,bench_cycles,13117
qtr,bench_full_end_ns,81498
qtr,bench_full_start_ns,16050
qtr,bench_idle_end_ns,93603
qtr,bench_idle_start_ns,85603
qtr,bench_latency_cycles,8
qtr,bench_restart_cycles,24
qtr,bench_rx_lost_clear_ns,106
qtr,bench_rx_lost_flag_ns,135
qtr,bench_symbols_per_cycle,4
qtr,cell_area_um2,863404
qtr,core_area_um2,2.92207e+06
qtr,die_area_um2,2.99758e+06
qtr,excepted_endpoints,758
qtr,exceptions,31
qtr,hold_slack_ns,0.056555
qtr,max_delays_ns,33.09
qtr,period_ns,7.272
qtr,power_mw,156
qtr,setup_slack_ns,0.374026
qtr,synth_cells,81304
qtr,throughput_msym_s,550.055
qtr,timed_endpoints,22616
qtr,wire_length_um,2.44243e+06
