name,figure,value
rmu,bench_hold_in_permille,1000
rmu,bench_hold_out_permille,1000
rmu,bench_release_latency_cycles,6
rmu,bench_verdict_permille,500
rmu,cell_area_um2,1.63834e+06
rmu,core_area_um2,7.74226e+06
rmu,die_area_um2,7.80443e+06
rmu,excepted_endpoints,4082
rmu,exceptions,21
rmu,hold_slack_ns,0.059575
rmu,max_delays_ns,75
rmu,period_ns,10
rmu,power_mw,378.776
rmu,setup_slack_ns,-3.45108
rmu,synth_cells,90465
rmu,timed_endpoints,93413
rmu,wire_length_um,1.0548e+07
