name,figure,value
rmu,bench_hold_in_permille,1000
rmu,bench_hold_out_permille,1000
rmu,bench_release_latency_cycles,6
rmu,bench_verdict_permille,500
rmu,cell_area_um2,1.68509e+06
rmu,core_area_um2,7.74226e+06
rmu,die_area_um2,7.80443e+06
rmu,excepted_endpoints,4126
rmu,exceptions,21
rmu,hold_slack_ns,0.018262
rmu,max_delays_ns,75
rmu,period_ns,10
rmu,power_mw,389.829
rmu,setup_slack_ns,-0.58328
rmu,synth_cells,90438
rmu,timed_endpoints,93621
rmu,wire_length_um,1.13477e+07
