name,figure,value
afu,bench_cycles,1622
afu,bench_extra_cycles,1
afu,bench_first_beat_latency,15
afu,bench_idle_end_ns,3151
afu,bench_idle_start_ns,1269
afu,bench_load_end_ns,11959
afu,bench_load_start_ns,10433
afu,bench_shift_end_ns,14028
afu,bench_shift_start_ns,28
afu,cell_area_um2,15038.8
afu,core_area_um2,58292.1
afu,die_area_um2,63489
afu,excepted_endpoints,2398
afu,exceptions,22
afu,hold_slack_ns,0.009641
afu,max_delays_ns,5.504
afu,period_ns,0.941
afu,power_mw,149.264
afu,setup_slack_ns,0.036837
afu,synth_cells,82997
afu,timed_endpoints,162543
afu,wire_length_um,1.45608e+06
