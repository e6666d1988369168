name,figure,value
bbfb_core,bench_cycles,74979
bbfb_core,bench_throughput_msps,480
bbfb_core,cell_area_um2,255241
bbfb_core,core_area_um2,987747
bbfb_core,die_area_um2,4.87291e+06
bbfb_core,excepted_endpoints,12
bbfb_core,exceptions,8
bbfb_core,hold_slack_ns,0.107071
bbfb_core,max_delays_ns,4
bbfb_core,period_ns,8.333
bbfb_core,power_mw,63.6604
bbfb_core,setup_slack_ns,0.761396
bbfb_core,synth_cells,11925
bbfb_core,timed_endpoints,9479
bbfb_core,wire_length_um,1.72914e+06
bbfb_core_130,bench_cycles,74979
bbfb_core_130,bench_throughput_msps,480
bbfb_core_130,cell_area_um2,255241
bbfb_core_130,core_area_um2,987747
bbfb_core_130,die_area_um2,4.87291e+06
bbfb_core_130,excepted_endpoints,12
bbfb_core_130,exceptions,8
bbfb_core_130,hold_slack_ns,0.107071
bbfb_core_130,max_delays_ns,7.7
bbfb_core_130,period_ns,7.692
bbfb_core_130,power_mw,68.9713
bbfb_core_130,setup_slack_ns,0.400629
bbfb_core_130,synth_cells,11925
bbfb_core_130,throughput_130_msps,520
bbfb_core_130,timed_endpoints,9479
bbfb_core_130,wire_length_um,1.72914e+06
bbfb_lane,bench_cycles,74979
bbfb_lane,bench_throughput_msps,480
bbfb_lane,cell_area_um2,285993
bbfb_lane,core_area_um2,943818
bbfb_lane,die_area_um2,964656
bbfb_lane,excepted_endpoints,0
bbfb_lane,exceptions,6
bbfb_lane,hold_slack_ns,0.086075
bbfb_lane,period_ns,8.333
bbfb_lane,power_mw,11.2945
bbfb_lane,setup_slack_ns,1.23497
bbfb_lane,synth_cells,16412
bbfb_lane,timed_endpoints,8401
bbfb_lane,wire_length_um,831375
bbfb_lane_130,bench_cycles,74979
bbfb_lane_130,bench_throughput_msps,480
bbfb_lane_130,cell_area_um2,285993
bbfb_lane_130,core_area_um2,943818
bbfb_lane_130,die_area_um2,964656
bbfb_lane_130,excepted_endpoints,0
bbfb_lane_130,exceptions,6
bbfb_lane_130,hold_slack_ns,0.086075
bbfb_lane_130,period_ns,7.692
bbfb_lane_130,power_mw,12.2368
bbfb_lane_130,setup_slack_ns,0.593965
bbfb_lane_130,synth_cells,16412
bbfb_lane_130,timed_endpoints,8401
bbfb_lane_130,wire_length_um,831375
