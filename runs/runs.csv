run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
r7_band_trial,2026-12-22,ffa8564,bbfb_core,global route,,,,804,,164548,placeholder netlist with the real bus widths; band of 61 rows; overflow within the held-back capacity
