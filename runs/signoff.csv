name,figure,value
bream_ftc,bench_cycles,4391
bream_ftc,bench_ops_per_cycle,1
bream_ftc,bench_window_cycles,3690
bream_ftc,bench_window_end_ns,4784.6
bream_ftc,bench_window_start_ns,445.2
bream_ftc,cell_area_um2,7746.32
bream_ftc,core_area_um2,20701.3
bream_ftc,die_area_um2,22418.2
bream_ftc,excepted_endpoints,12576
bream_ftc,exceptions,31
bream_ftc,hold_slack_ns,0.012138
bream_ftc,max_delays_ns,9.808
bream_ftc,period_ns,1.176
bream_ftc,power_mw,100.692
bream_ftc,setup_slack_ns,0.06777
bream_ftc,synth_cells,44321
bream_ftc,timed_endpoints,66300
bream_ftc,wire_length_um,371008
