name,figure,value
useq,bench_dispatch_cycles,6
useq,bench_redirect_cycles,3
useq,bench_traffic_end_ns,10987
useq,bench_traffic_start_ns,9090
useq,bench_uops_per_cycle,4
useq,cell_area_um2,4436.78
useq,core_area_um2,60664.8
useq,die_area_um2,62855.3
useq,excepted_endpoints,612
useq,exceptions,5
useq,hold_slack_ns,0.013975
useq,max_delays_ns,1.1111
useq,period_ns,1.1111
useq,power_mw,86.5996
useq,setup_slack_ns,0.132675
useq,synth_cells,23052
useq,timed_endpoints,24152
useq,wire_length_um,649821
useq_eco,bench_dispatch_cycles,6
useq_eco,bench_redirect_cycles,3
useq_eco,bench_traffic_end_ns,10552
useq_eco,bench_traffic_start_ns,8730
useq_eco,bench_uops_per_cycle,4
useq_eco,cell_area_um2,4436.78
useq_eco,core_area_um2,60664.8
useq_eco,die_area_um2,62855.3
useq_eco,eco_touched_pct,0
useq_eco,excepted_endpoints,612
useq_eco,exceptions,5
useq_eco,hold_slack_ns,0.013975
useq_eco,max_delays_ns,1.0667
useq_eco,period_ns,1.0667
useq_eco,power_mw,87.8652
useq_eco,setup_slack_ns,0.088275
useq_eco,synth_cells,23052
useq_eco,timed_endpoints,24152
useq_eco,wire_length_um,649821
