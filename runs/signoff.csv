name,figure,value
raycast_partition,cell_area_um2,391620
raycast_partition,core_area_um2,1.38584e+06
raycast_partition,die_area_um2,1.46113e+06
raycast_partition,excepted_endpoints,712
raycast_partition,exceptions,6
raycast_partition,hold_slack_ns,0.124551
raycast_partition,max_delays_ns,8
raycast_partition,period_ns,8.47
raycast_partition,power_mw,21.2976
raycast_partition,setup_slack_ns,0.958733
raycast_partition,synth_cells,14291
raycast_partition,timed_endpoints,16340
raycast_partition,wire_length_um,1.51606e+06
raycast_top,bench_cycles,25224
raycast_top,bench_steps,280441
raycast_top,cell_area_um2,319108
raycast_top,core_area_um2,3.9072e+06
raycast_top,die_area_um2,7.07945e+06
raycast_top,excepted_endpoints,812
raycast_top,exceptions,10
raycast_top,hold_slack_ns,0.12703
raycast_top,max_delays_ns,8
raycast_top,period_ns,8.47
raycast_top,power_mw,103.94
raycast_top,setup_slack_ns,1.5432
raycast_top,synth_cells,8416
raycast_top,timed_endpoints,17825
raycast_top,wire_length_um,1.27816e+06
