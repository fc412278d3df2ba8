name,figure,value
rmp_bank,bench_cycles,4200
rmp_bank,bench_early_read_cycles,6
rmp_bank,bench_mbist_cycles,21910
rmp_bank,bench_notices_per_kcycle,1000
rmp_bank,bench_requests_per_kcycle,1000
rmp_bank,bench_workload_end_ns,3993
rmp_bank,bench_workload_start_ns,993
rmp_bank,cell_area_um2,3398.42
rmp_bank,core_area_um2,13467.7
rmp_bank,die_area_um2,14292.6
rmp_bank,excepted_endpoints,0
rmp_bank,exceptions,10
rmp_bank,hold_slack_ns,0.018736
rmp_bank,period_ns,1
rmp_bank,power_mw,28.4935
rmp_bank,setup_slack_ns,0.049166
rmp_bank,synth_cells,19980
rmp_bank,timed_endpoints,23357
rmp_bank,wire_length_um,195268
