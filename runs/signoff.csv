name,figure,value
useq,bench_dispatch_cycles,6
useq,bench_redirect_cycles,3
useq,bench_traffic_end_ns,10987
useq,bench_traffic_start_ns,9088
useq,bench_uops_per_cycle,4
useq,cell_area_um2,4420.04
useq,core_area_um2,60686.6
useq,die_area_um2,62877.5
useq,excepted_endpoints,54
useq,exceptions,5
useq,hold_slack_ns,0.013115
useq,max_delays_ns,1.1111
useq,period_ns,1.1111
useq,power_mw,86.3003
useq,setup_slack_ns,0.131367
useq,synth_cells,23382
useq,timed_endpoints,24153
useq,wire_length_um,648585
useq_eco,bench_dispatch_cycles,6
useq_eco,bench_redirect_cycles,3
useq_eco,bench_traffic_end_ns,10552
useq_eco,bench_traffic_start_ns,8728
useq_eco,bench_uops_per_cycle,4
useq_eco,cell_area_um2,4420.04
useq_eco,core_area_um2,60686.6
useq_eco,die_area_um2,62877.5
useq_eco,eco_touched_pct,0
useq_eco,excepted_endpoints,54
useq_eco,exceptions,5
useq_eco,hold_slack_ns,0.013115
useq_eco,max_delays_ns,1.0667
useq_eco,period_ns,1.0667
useq_eco,power_mw,87.5605
useq_eco,setup_slack_ns,0.086967
useq_eco,synth_cells,23382
useq_eco,timed_endpoints,24153
useq_eco,wire_length_um,648585
