name,figure,value
raycast_partition,cell_area_um2,398890
raycast_partition,core_area_um2,1.38584e+06
raycast_partition,die_area_um2,1.46113e+06
raycast_partition,excepted_endpoints,652
raycast_partition,exceptions,6
raycast_partition,hold_slack_ns,0.084867
raycast_partition,max_delays_ns,8
raycast_partition,period_ns,8.47
raycast_partition,power_mw,34.3407
raycast_partition,setup_slack_ns,0.465607
raycast_partition,synth_cells,14168
raycast_partition,timed_endpoints,16870
raycast_partition,wire_length_um,1.49221e+06
