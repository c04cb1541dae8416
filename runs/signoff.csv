name,figure,value
useq,bench_dispatch_cycles,6
useq,bench_redirect_cycles,3
useq,bench_traffic_end_ns,10987
useq,bench_traffic_start_ns,9090
useq,bench_uops_per_cycle,4
useq,cell_area_um2,4291.45
useq,core_area_um2,60664.8
useq,die_area_um2,62855.3
useq,excepted_endpoints,612
useq,exceptions,5
useq,hold_slack_ns,0.000517
useq,max_delays_ns,1.1111
useq,period_ns,1.1111
useq,setup_slack_ns,0.090997
useq,synth_cells,23052
useq,timed_endpoints,24152
useq,wire_length_um,714799
