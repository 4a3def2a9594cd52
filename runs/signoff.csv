name,figure,value
tdu,bench_sample_latency_cycles,12
tdu,bench_samples_per_kcycle,1000
tdu,bench_solve_cycles,206
tdu,cell_area_um2,288981
tdu,core_area_um2,5.65265e+06
tdu,die_area_um2,5.65308e+06
tdu,excepted_endpoints,1552
tdu,exceptions,16
tdu,hold_slack_ns,0.038719
tdu,max_delays_ns,48.333
tdu,period_ns,8.333
tdu,power_mw,89.4855
tdu,setup_slack_ns,0.390989
tdu,synth_cells,15527
tdu,timed_endpoints,9696
tdu,wire_length_um,1.30436e+06
tdu_hold_sync,bench_sample_latency_cycles,12
tdu_hold_sync,bench_samples_per_kcycle,1000
tdu_hold_sync,bench_solve_cycles,206
tdu_hold_sync,cell_area_um2,295559
tdu_hold_sync,core_area_um2,5.65265e+06
tdu_hold_sync,die_area_um2,5.65308e+06
tdu_hold_sync,excepted_endpoints,1568
tdu_hold_sync,exceptions,16
tdu_hold_sync,hold_slack_ns,0.038957
tdu_hold_sync,max_delays_ns,48.333
tdu_hold_sync,period_ns,8.333
tdu_hold_sync,power_mw,89.5232
tdu_hold_sync,setup_slack_ns,0.325675
tdu_hold_sync,synth_cells,14670
tdu_hold_sync,timed_endpoints,9744
tdu_hold_sync,wire_length_um,1.33241e+06
tdu_lp,bench_sample_latency_cycles,12
tdu_lp,bench_samples_per_kcycle,1000
tdu_lp,bench_solve_cycles,206
tdu_lp,cell_area_um2,295559
tdu_lp,core_area_um2,5.65265e+06
tdu_lp,die_area_um2,5.65308e+06
tdu_lp,excepted_endpoints,1568
tdu_lp,exceptions,16
tdu_lp,hold_slack_ns,0.038957
tdu_lp,max_delays_ns,48.333
tdu_lp,period_ns,8.333
tdu_lp,power_mw,74.3653
tdu_lp,setup_slack_ns,0.325675
tdu_lp,synth_cells,14670
tdu_lp,timed_endpoints,9744
tdu_lp,wire_length_um,1.33241e+06
tdu_reset_safe,bench_sample_latency_cycles,12
tdu_reset_safe,bench_samples_per_kcycle,1000
tdu_reset_safe,bench_solve_cycles,206
tdu_reset_safe,cell_area_um2,289203
tdu_reset_safe,core_area_um2,5.65265e+06
tdu_reset_safe,die_area_um2,5.65308e+06
tdu_reset_safe,excepted_endpoints,1602
tdu_reset_safe,exceptions,16
tdu_reset_safe,hold_slack_ns,0.037995
tdu_reset_safe,max_delays_ns,48.333
tdu_reset_safe,period_ns,8.333
tdu_reset_safe,power_mw,74.54
tdu_reset_safe,setup_slack_ns,0.459038
tdu_reset_safe,synth_cells,14762
tdu_reset_safe,timed_endpoints,9774
tdu_reset_safe,wire_length_um,1.29661e+06
tdu_rx,bench_sample_latency_cycles,12
tdu_rx,bench_samples_per_kcycle,1000
tdu_rx,bench_solve_cycles,206
tdu_rx,cell_area_um2,303558
tdu_rx,core_area_um2,1.01256e+06
tdu_rx,die_area_um2,1.05613e+06
tdu_rx,excepted_endpoints,1718
tdu_rx,exceptions,8
tdu_rx,hold_slack_ns,0.028675
tdu_rx,max_delays_ns,48.333
tdu_rx,period_ns,8.333
tdu_rx,power_mw,20.2994
tdu_rx,setup_slack_ns,0.364394
tdu_rx,synth_cells,18335
tdu_rx,timed_endpoints,9621
tdu_rx,wire_length_um,822428
tdu_rx_lp,bench_sample_latency_cycles,12
tdu_rx_lp,bench_samples_per_kcycle,1000
tdu_rx_lp,bench_solve_cycles,206
tdu_rx_lp,cell_area_um2,300200
tdu_rx_lp,core_area_um2,1.01256e+06
tdu_rx_lp,die_area_um2,1.05613e+06
tdu_rx_lp,excepted_endpoints,1740
tdu_rx_lp,exceptions,8
tdu_rx_lp,hold_slack_ns,0.034455
tdu_rx_lp,max_delays_ns,48.333
tdu_rx_lp,period_ns,8.333
tdu_rx_lp,power_mw,16.5125
tdu_rx_lp,setup_slack_ns,0.319019
tdu_rx_lp,synth_cells,18685
tdu_rx_lp,timed_endpoints,9643
tdu_rx_lp,wire_length_um,839085
tdu_spares,bench_sample_latency_cycles,12
tdu_spares,bench_samples_per_kcycle,1000
tdu_spares,bench_solve_cycles,206
tdu_spares,cell_area_um2,295559
tdu_spares,core_area_um2,5.65265e+06
tdu_spares,die_area_um2,5.65308e+06
tdu_spares,excepted_endpoints,1560
tdu_spares,exceptions,16
tdu_spares,hold_slack_ns,0.038743
tdu_spares,max_delays_ns,48.333
tdu_spares,period_ns,8.333
tdu_spares,power_mw,89.4931
tdu_spares,setup_slack_ns,0.36115
tdu_spares,synth_cells,15632
tdu_spares,timed_endpoints,9720
tdu_spares,wire_length_um,1.32903e+06
tdu_track_hold,bench_sample_latency_cycles,12
tdu_track_hold,bench_samples_per_kcycle,1000
tdu_track_hold,bench_solve_cycles,206
tdu_track_hold,cell_area_um2,290043
tdu_track_hold,core_area_um2,5.65265e+06
tdu_track_hold,die_area_um2,5.65308e+06
tdu_track_hold,excepted_endpoints,1560
tdu_track_hold,exceptions,16
tdu_track_hold,hold_slack_ns,0.038713
tdu_track_hold,max_delays_ns,48.333
tdu_track_hold,period_ns,8.333
tdu_track_hold,power_mw,89.4908
tdu_track_hold,setup_slack_ns,0.372592
tdu_track_hold,synth_cells,15632
tdu_track_hold,timed_endpoints,9720
tdu_track_hold,wire_length_um,1.32118e+06
