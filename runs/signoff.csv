name,figure,value
bream_ftc,bench_cycles,4391
bream_ftc,bench_ops_per_cycle,1
bream_ftc,bench_window_cycles,3690
bream_ftc,bench_window_end_ns,4784.6
bream_ftc,bench_window_start_ns,445.2
bream_ftc,cell_area_um2,7813.96
bream_ftc,core_area_um2,20701.3
bream_ftc,die_area_um2,22418.2
bream_ftc,excepted_endpoints,12582
bream_ftc,exceptions,31
bream_ftc,hold_slack_ns,0.013028
bream_ftc,max_delays_ns,9.808
bream_ftc,period_ns,1.176
bream_ftc,power_mw,100.911
bream_ftc,setup_slack_ns,0.065533
bream_ftc,synth_cells,44484
bream_ftc,timed_endpoints,66299
bream_ftc,wire_length_um,379785
bream_ftc_1g,bench_cycles,4397
bream_ftc_1g,bench_ops_per_cycle,1
bream_ftc_1g,bench_window_cycles,3628
bream_ftc_1g,bench_window_end_ns,4074.6
bream_ftc_1g,bench_window_start_ns,446.6
bream_ftc_1g,cell_area_um2,7885.74
bream_ftc_1g,core_area_um2,20701.3
bream_ftc_1g,die_area_um2,22418.2
bream_ftc_1g,excepted_endpoints,12680
bream_ftc_1g,exceptions,31
bream_ftc_1g,hold_slack_ns,0.013441
bream_ftc_1g,max_delays_ns,9.28
bream_ftc_1g,period_ns,1
bream_ftc_1g,power_mw,116.817
bream_ftc_1g,setup_slack_ns,0.045566
bream_ftc_1g,synth_cells,44543
bream_ftc_1g,timed_endpoints,66414
bream_ftc_1g,wire_length_um,404815
bream_ftc_eco1,bench_cycles,4391
bream_ftc_eco1,bench_ops_per_cycle,1
bream_ftc_eco1,bench_window_cycles,3690
bream_ftc_eco1,bench_window_end_ns,4784.6
bream_ftc_eco1,bench_window_start_ns,445.2
bream_ftc_eco1,cell_area_um2,7850.73
bream_ftc_eco1,core_area_um2,20701.3
bream_ftc_eco1,die_area_um2,22418.2
bream_ftc_eco1,excepted_endpoints,12678
bream_ftc_eco1,exceptions,31
bream_ftc_eco1,hold_slack_ns,0.009121
bream_ftc_eco1,max_delays_ns,9.808
bream_ftc_eco1,period_ns,1.176
bream_ftc_eco1,power_mw,100.957
bream_ftc_eco1,setup_slack_ns,0.065545
bream_ftc_eco1,synth_cells,44180
bream_ftc_eco1,timed_endpoints,66413
bream_ftc_eco1,wire_length_um,387969
bream_ftc_holes3,bench_cycles,4391
bream_ftc_holes3,bench_ops_per_cycle,1
bream_ftc_holes3,bench_window_cycles,3690
bream_ftc_holes3,bench_window_end_ns,4784.6
bream_ftc_holes3,bench_window_start_ns,445.2
bream_ftc_holes3,cell_area_um2,8497.87
bream_ftc_holes3,core_area_um2,23575.3
bream_ftc_holes3,die_area_um2,25404.2
bream_ftc_holes3,excepted_endpoints,12678
bream_ftc_holes3,exceptions,31
bream_ftc_holes3,hold_slack_ns,0.013541
bream_ftc_holes3,max_delays_ns,9.808
bream_ftc_holes3,period_ns,1.176
bream_ftc_holes3,power_mw,116.213
bream_ftc_holes3,setup_slack_ns,0.04154
bream_ftc_holes3,synth_cells,48317
bream_ftc_holes3,timed_endpoints,70049
bream_ftc_holes3,wire_length_um,464765
bream_ftc_lp,bench_cycles,4391
bream_ftc_lp,bench_ops_per_cycle,1
bream_ftc_lp,bench_window_cycles,3690
bream_ftc_lp,bench_window_end_ns,4784.6
bream_ftc_lp,bench_window_start_ns,445.2
bream_ftc_lp,cell_area_um2,8136.03
bream_ftc_lp,core_area_um2,20701.3
bream_ftc_lp,die_area_um2,22418.2
bream_ftc_lp,excepted_endpoints,12742
bream_ftc_lp,exceptions,31
bream_ftc_lp,hold_slack_ns,0.015636
bream_ftc_lp,max_delays_ns,9.808
bream_ftc_lp,period_ns,1.176
bream_ftc_lp,power_mw,76.5403
bream_ftc_lp,setup_slack_ns,0.074943
bream_ftc_lp,synth_cells,46026
bream_ftc_lp,timed_endpoints,66607
bream_ftc_lp,wire_length_um,402256
