name,figure,value
linosa_rmp,bench_cycles,4200
linosa_rmp,bench_early_read_cycles,6
linosa_rmp,bench_mbist_cycles,21910
linosa_rmp,bench_notices_per_kcycle,1000
linosa_rmp,bench_requests_per_kcycle,1000
linosa_rmp,bench_workload_end_ns,3993
linosa_rmp,bench_workload_start_ns,993
linosa_rmp,cell_area_um2,4049.78
linosa_rmp,core_area_um2,80050.6
linosa_rmp,die_area_um2,81280.8
linosa_rmp,excepted_endpoints,426
linosa_rmp,exceptions,23
linosa_rmp,hold_slack_ns,0.001545
linosa_rmp,max_delays_ns,1
linosa_rmp,period_ns,1
linosa_rmp,power_mw,144.491
linosa_rmp,setup_slack_ns,0.01494
linosa_rmp,synth_cells,25340
linosa_rmp,timed_endpoints,29196
linosa_rmp,wire_length_um,246814
rmp_bank,bench_cycles,4200
rmp_bank,bench_early_read_cycles,6
rmp_bank,bench_mbist_cycles,21910
rmp_bank,bench_notices_per_kcycle,1000
rmp_bank,bench_requests_per_kcycle,1000
rmp_bank,bench_workload_end_ns,3993
rmp_bank,bench_workload_start_ns,993
rmp_bank,cell_area_um2,3287.76
rmp_bank,core_area_um2,13467.7
rmp_bank,die_area_um2,14292.6
rmp_bank,excepted_endpoints,0
rmp_bank,exceptions,7
rmp_bank,hold_slack_ns,0.007856
rmp_bank,period_ns,1
rmp_bank,power_mw,28.3949
rmp_bank,setup_slack_ns,0.063437
rmp_bank,synth_cells,19980
rmp_bank,timed_endpoints,23359
rmp_bank,wire_length_um,196574
