name,figure,value
rmu,bench_hold_in_permille,1000
rmu,bench_hold_out_permille,1000
rmu,bench_release_latency_cycles,5
rmu,bench_verdict_permille,500
rmu,cell_area_um2,1.49211e+06
rmu,core_area_um2,9.42313e+06
rmu,die_area_um2,9.492e+06
rmu,excepted_endpoints,4070
rmu,exceptions,21
rmu,hold_slack_ns,-0.005755
rmu,max_delays_ns,75
rmu,period_ns,10
rmu,power_mw,351.033
rmu,setup_slack_ns,-3.29043
rmu,synth_cells,90284
rmu,timed_endpoints,92201
rmu,wire_length_um,1.00095e+07
