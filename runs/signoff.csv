name,figure,value
bbfb_lane,bench_cycles,74979
bbfb_lane,bench_throughput_msps,480
bbfb_lane,cell_area_um2,287737
bbfb_lane,core_area_um2,943818
bbfb_lane,die_area_um2,964656
bbfb_lane,excepted_endpoints,0
bbfb_lane,exceptions,6
bbfb_lane,hold_slack_ns,0.137621
bbfb_lane,period_ns,8.333
bbfb_lane,power_mw,11.3106
bbfb_lane,setup_slack_ns,1.23726
bbfb_lane,synth_cells,16306
bbfb_lane,timed_endpoints,8996
bbfb_lane,wire_length_um,826634
