name,figure,value
afu,bench_burst_egress_stall,427
afu,bench_burst_none,415
afu,bench_burst_sa_read,417
afu,bench_burst_sa_reads,421
afu,bench_burst_sa_write,421
afu,bench_cycles,1621
afu,bench_extra_cycles,1
afu,bench_first_beat_latency,15
afu,bench_idle_end_ns,3151
afu,bench_idle_start_ns,1269
afu,bench_load_end_ns,24252
afu,bench_load_start_ns,22726
afu,bench_shift_end_ns,14028
afu,bench_shift_start_ns,28
afu,cell_area_um2,12753.7
afu,core_area_um2,52986.8
afu,die_area_um2,57946.5
afu,excepted_endpoints,2346
afu,exceptions,22
afu,hold_slack_ns,0.016155
afu,max_delays_ns,4.30551
afu,period_ns,0.941
afu,power_mw,133.727
afu,setup_slack_ns,0.036837
afu,synth_cells,61588
afu,timed_endpoints,148427
afu,wire_length_um,1.38283e+06
afu_1250,bench_burst_egress_stall,427
afu_1250,bench_burst_none,415
afu_1250,bench_burst_sa_read,417
afu_1250,bench_burst_sa_reads,421
afu_1250,bench_burst_sa_write,421
afu_1250,bench_idle_end_ns,2753
afu_1250,bench_idle_start_ns,1153
afu_1250,bench_shift_end_ns,14024
afu_1250,bench_shift_start_ns,24
afu_1250,cell_area_um2,13002.1
afu_1250,core_area_um2,52986.8
afu_1250,die_area_um2,57946.5
afu_1250,excepted_endpoints,2306
afu_1250,exceptions,22
afu_1250,hold_slack_ns,0.017741
afu_1250,max_delays_ns,3.68403
afu_1250,period_ns,0.8
afu_1250,setup_slack_ns,0.038628
afu_1250,synth_cells,62572
afu_1250,timed_endpoints,148427
afu_1250,wire_length_um,1.39889e+06
afu_1250-full,bench_burst_egress_stall,426
afu_1250-full,bench_burst_none,415
afu_1250-full,bench_burst_sa_read,417
afu_1250-full,bench_burst_sa_reads,421
afu_1250-full,bench_burst_sa_write,421
afu_1250-full,bench_cycles,1622
afu_1250-full,bench_extra_cycles,1
afu_1250-full,bench_first_beat_latency,15
afu_1250-full,bench_idle_end_ns,2752
afu_1250-full,bench_idle_start_ns,1152
afu_1250-full,bench_load_end_ns,22260
afu_1250-full,bench_load_start_ns,20962
afu_1250-full,bench_shift_end_ns,14024
afu_1250-full,bench_shift_start_ns,24
afu_1250-full,cell_area_um2,13076
afu_1250-full,core_area_um2,52986.8
afu_1250-full,die_area_um2,57946.5
afu_1250-full,excepted_endpoints,2290
afu_1250-full,exceptions,22
afu_1250-full,hold_slack_ns,0.015751
afu_1250-full,max_delays_ns,3.68787
afu_1250-full,period_ns,0.8
afu_1250-full,power_mw,155.986
afu_1250-full,setup_slack_ns,0.020195
afu_1250-full,synth_cells,62914
afu_1250-full,timed_endpoints,148395
afu_1250-full,wire_length_um,1.40358e+06
afu_1250-idle,bench_burst_egress_stall,426
afu_1250-idle,bench_burst_none,415
afu_1250-idle,bench_burst_sa_read,417
afu_1250-idle,bench_burst_sa_reads,421
afu_1250-idle,bench_burst_sa_write,421
afu_1250-idle,bench_cycles,1622
afu_1250-idle,bench_extra_cycles,1
afu_1250-idle,bench_first_beat_latency,15
afu_1250-idle,bench_idle_end_ns,2752
afu_1250-idle,bench_idle_start_ns,1152
afu_1250-idle,bench_load_end_ns,22260
afu_1250-idle,bench_load_start_ns,20962
afu_1250-idle,bench_shift_end_ns,14024
afu_1250-idle,bench_shift_start_ns,24
afu_1250-idle,cell_area_um2,13076
afu_1250-idle,core_area_um2,52986.8
afu_1250-idle,die_area_um2,57946.5
afu_1250-idle,excepted_endpoints,2290
afu_1250-idle,exceptions,22
afu_1250-idle,hold_slack_ns,0.015751
afu_1250-idle,max_delays_ns,3.68787
afu_1250-idle,period_ns,0.8
afu_1250-idle,power_mw,48.0756
afu_1250-idle,setup_slack_ns,0.020195
afu_1250-idle,synth_cells,62914
afu_1250-idle,timed_endpoints,148395
afu_1250-idle,wire_length_um,1.40358e+06
afu_1250-shift,bench_burst_egress_stall,426
afu_1250-shift,bench_burst_none,415
afu_1250-shift,bench_burst_sa_read,417
afu_1250-shift,bench_burst_sa_reads,421
afu_1250-shift,bench_burst_sa_write,421
afu_1250-shift,bench_cycles,1622
afu_1250-shift,bench_extra_cycles,1
afu_1250-shift,bench_first_beat_latency,15
afu_1250-shift,bench_idle_end_ns,2752
afu_1250-shift,bench_idle_start_ns,1152
afu_1250-shift,bench_load_end_ns,22260
afu_1250-shift,bench_load_start_ns,20962
afu_1250-shift,bench_shift_end_ns,14024
afu_1250-shift,bench_shift_start_ns,24
afu_1250-shift,cell_area_um2,13076
afu_1250-shift,core_area_um2,52986.8
afu_1250-shift,die_area_um2,57946.5
afu_1250-shift,excepted_endpoints,2290
afu_1250-shift,exceptions,22
afu_1250-shift,hold_slack_ns,0.015751
afu_1250-shift,max_delays_ns,3.68787
afu_1250-shift,period_ns,0.8
afu_1250-shift,power_mw,59.9294
afu_1250-shift,setup_slack_ns,0.020195
afu_1250-shift,synth_cells,62914
afu_1250-shift,timed_endpoints,148395
afu_1250-shift,wire_length_um,1.40358e+06
afu_seq_stop,bench_burst_egress_stall,427
afu_seq_stop,bench_burst_none,415
afu_seq_stop,bench_burst_sa_read,417
afu_seq_stop,bench_burst_sa_reads,421
afu_seq_stop,bench_burst_sa_write,421
afu_seq_stop,bench_cycles,1621
afu_seq_stop,bench_extra_cycles,1
afu_seq_stop,bench_first_beat_latency,15
afu_seq_stop,bench_idle_end_ns,3151
afu_seq_stop,bench_idle_start_ns,1269
afu_seq_stop,bench_load_end_ns,24252
afu_seq_stop,bench_load_start_ns,22726
afu_seq_stop,bench_shift_end_ns,14028
afu_seq_stop,bench_shift_start_ns,28
afu_seq_stop,cell_area_um2,12778.5
afu_seq_stop,core_area_um2,52986.8
afu_seq_stop,die_area_um2,57946.5
afu_seq_stop,excepted_endpoints,2346
afu_seq_stop,exceptions,22
afu_seq_stop,hold_slack_ns,0.016155
afu_seq_stop,max_delays_ns,4.30534
afu_seq_stop,period_ns,0.941
afu_seq_stop,power_mw,133.817
afu_seq_stop,setup_slack_ns,0.030245
afu_seq_stop,synth_cells,61966
afu_seq_stop,timed_endpoints,148427
afu_seq_stop,wire_length_um,1.38843e+06
