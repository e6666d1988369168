run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
r7_band_trial,2026-12-22,ffa8564,bbfb_core,global route,,,,804,,164548,placeholder netlist with the real bus widths; band of 61 rows; overflow within the held-back capacity
lane_place_ties,2026-12-22,46a98a0,bbfb_lane,placement,0.731,0.000,,,,279924,outline 2200 x 438.48 um from shared tie cells; ideal clocks; hold not yet repaired
lane_route_0,2026-12-22,cdb2c43,bbfb_lane,final,1.191,0.000,0.063,0,0,,SRAM taps tuned on the placement estimate; extracted offsets miss the plan by up to 203 ps
lane_route_1,2026-12-22,44b90b5,bbfb_lane,clock tree,1.160,0.000,0.103,,,279902,SRAM taps within 70 ps of plan on the placement estimate
lane_route_1,2026-12-22,44b90b5,bbfb_lane,global route,1.266,0.000,0.130,0,,281170,SRAM taps tuned again on the global routes
lane_route_1,2026-12-22,44b90b5,bbfb_lane,detailed route,1.267,0.000,0.130,0,0,281241,no router or antenna violations
lane_route_1,2026-12-22,44b90b5,bbfb_lane,final,1.038,0.000,0.089,0,0,281241,one corner a session; SRAM offsets within 63 ps of plan; 42 hold buffers (0.17%); insertion 1.247 ns
lane_electrical,2026-12-22,25e76b2,bbfb_lane,final,1.237,0.000,0.138,0,0,287737,sign-off timing; tied pins regrouped by location after global placement; no slew miss (worst 0.342 ns against 0.595 ns at the slow corner); scan ports buffered; 1053 tie cells and no group buffer
