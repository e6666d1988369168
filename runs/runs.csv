run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
r7_band_trial,2026-12-22,ffa8564,bbfb_core,global route,,,,804,,164548,placeholder netlist with the real bus widths; band of 61 rows; overflow within the held-back capacity
lane_place_ties,2026-12-22,46a98a0,bbfb_lane,placement,0.731,0.000,,,,279924,outline 2200 x 438.48 um from shared tie cells; ideal clocks; hold not yet repaired
lane_route_0,2026-12-22,cdb2c43,bbfb_lane,final,1.191,0.000,0.063,0,0,,SRAM taps tuned on the placement estimate; extracted offsets miss the plan by up to 203 ps
lane_route_1,2026-12-22,44b90b5,bbfb_lane,clock tree,1.160,0.000,0.103,,,279902,SRAM taps within 70 ps of plan on the placement estimate
lane_route_1,2026-12-22,44b90b5,bbfb_lane,global route,1.266,0.000,0.130,0,,281170,SRAM taps tuned again on the global routes
lane_route_1,2026-12-22,44b90b5,bbfb_lane,detailed route,1.267,0.000,0.130,0,0,281241,no router or antenna violations
lane_route_1,2026-12-22,44b90b5,bbfb_lane,final,1.038,0.000,0.089,0,0,281241,one corner a session; SRAM offsets within 63 ps of plan; 42 hold buffers (0.17%); insertion 1.247 ns
lane_electrical,2026-12-22,25e76b2,bbfb_lane,final,1.237,0.000,0.138,0,0,287737,sign-off timing; tied pins regrouped by location after global placement; no slew miss (worst 0.342 ns against 0.595 ns at the slow corner); scan ports buffered; 1053 tie cells and no group buffer
core_band_1,2026-12-22,c07ca6d,bbfb_core,global route,0.389,0.000,0.101,18848,,244461,57-row band at 52% with a six-row strip; GRT-0116 with 1399 edges short of tracks; slack from the clock tree step
core_band_2,2026-12-22,456c67f,bbfb_core,global route,,,,10690,,,57-row band; SRAMs 40 um and 20 um from the band ends; GRT-0116 with 668 edges short of tracks
core_band_3,2026-12-22,456c67f,bbfb_core,global route,,,,6404,,,57-row band; placement density 0.75; GRT-0116 with 328 edges short of tracks
core_band_4,2026-12-22,456c67f,bbfb_core,global route,,,,3000,,,57-row band; reserves 0.5 0.25 0.1 on Metal2 Metal3 Metal5; GRT-0116 with 173 edges short of tracks
core_band_5,2026-12-22,456c67f,bbfb_core,global route,1.204,0.000,0.109,6083,,,60-row band with a nine-row strip; routed globally with 10 edges short of tracks
core_route_0,2026-12-22,456c67f,bbfb_core,detailed route,1.007,0.000,0.105,6760,301,241703,Metal5 straps 18 um above the SRAM edge; 301 violations over fill 1 after seven rounds; stopped
core_route_1,2026-12-22,b68f6c7,bbfb_core,clock tree,0.989,0.000,0.105,,,232829,seven root delay buffers; table SRAM taps and port registers on plan; placement estimate
core_route_1,2026-12-22,b68f6c7,bbfb_core,global route,1.018,0.000,0.106,6118,,241703,all overflow within the reserves; 880 diodes at the lanes' edges
core_route_1,2026-12-22,b68f6c7,bbfb_core,detailed route,1.018,0.000,0.106,6118,0,241742,Metal5 straps 31 um above the SRAM edge; no router or antenna violations
core_route_1,2026-12-22,b68f6c7,bbfb_core,final,0.976,0.000,0.111,6118,0,241742,extracted; slow setup +0.98 hold +0.28; fast setup +3.04 hold +0.11; 70 hold buffers (0.31%); insertion 2.559 ns; utilization 46.9% at the floorplan
core_route_2,2026-12-22,2637d2e,bbfb_core,clock tree,0.701,0.000,0.100,,,238826,58-row band with a seven-row strip; three root delay buffers; placement estimate
core_route_2,2026-12-22,2637d2e,bbfb_core,global route,0.757,0.000,0.105,8236,,247767,56 gcell edges short of tracks; 881 diodes at the lanes' edges
core_route_2,2026-12-22,2637d2e,bbfb_core,detailed route,0.757,0.000,0.105,8236,0,247854,no router or antenna violations
core_route_2,2026-12-22,2637d2e,bbfb_core,final,0.741,0.000,0.101,8236,0,247854,extracted; one corner a session func slow +0.725/+0.125 fast +2.933/+0.077 shift fast hold +0.049; u_ram3 offset -0.402 ns misses plan by 0.048 beyond tolerance; 96 hold buffers (0.33%); floorplan check passes at 50.7%
core_route_3,2026-12-22,2637d2e,bbfb_core,global route,,,,,,,taps tuned again after the global-route repair; u_ram0 0.161 ns late of plan on the global routes; stopped and not kept
core_route_4,2026-12-23,a55bfc3,bbfb_core,global route,,,,7925,,,every SRAM tap given a repeater at global route; the incremental route stopped with GRT-0232 near fill 2; not kept
core_route_5,2026-12-23,eb59420,bbfb_core,global route,0.598,0.000,0.100,,,247767,lane chain first in each top chain; tied pins regrouped; channel ground column on TopMetal1; taps with the shortest wire within 0.05 ns (232 to 599 um)
core_route_5,2026-12-23,eb59420,bbfb_core,final,0.168,0.000,0.046,,0,247932,sign-off timing; VSS drop 0.08% and VDD 0.63%; DRC clean; equiv and rtl pass; 13 slew pins over (repair chains); port registers 2.305 ns slow misses 2.50 by 0.045 beyond tolerance; table offsets -0.663/-0.279
core_route_6,2026-12-23,4eac148,bbfb_core,final,0.183,0.000,0.050,,0,248047,kept; root delay aimed 0.085/0.05 ns above plan at global route (4 buffers); slew repair with 10% margin after timing repair; every clock target passes (table -0.681/-0.292; ports 2.401/1.024); 11 slew pins over (worst 2.573 ns against 2.507) and u_ram2 A_DIN[37] 0.644 against 0.595
core_route_7,2026-12-23,4eac148,bbfb_core,final,-0.068,-0.273,0.052,,0,,slew repair with 30% margin at global route; 2 slew pins and 1 capacitance pin over but setup misses at u_ram3 A_BM[23]; not kept
core_eco_1,2026-12-23,08662d5,bbfb_core,eco,0.308,0.000,0.050,,0,248110,electrical ECO on route 6 (make core-eco); repair_design on extracted wires with 10% margin (7 resized and 5 buffers) and a buffer below u_ram2 A_DIN[37]; 25 nets rerouted; 0 slew pins over (worst 2.343 ns against 2.507); sign-off files now name the ECO products
lane_rc_1,2026-12-23,17f27ce,bbfb_lane,final,1.318,0.000,0.114,,0,288891,corner wire RC and corner SPEF from the kit's rule ratios; whole sign-off passed; record in core_pin_budgets.rst
core_route_8,2026-12-23,17f27ce,bbfb_core,final,0.476,0.000,0.108,,0,,sample and kick budgets from the clk_s pin; repair put delay chains on the 50 sample inputs (289 hold cells 1.72%); kicks +0.659 ns slow and samples hold +0.958/+0.461 ns from the pin
core_eco_2,2026-12-23,17f27ce,bbfb_core,eco,0.456,0.000,-0.105,,0,251080,whole sign-off failed shift-mode hold on s_axi_bready (mean TCK reference against the CLK_CFG branch) and the wire-length record; flat shift hold -0.370 ns slow; host budgets moved to cfg_clk in shift mode (00a8ea4)
lane_rc_2,2026-12-23,f193a5f,bbfb_lane,final,,,,,0,,unloaded repair buffers removed in one pass (104); 58 still unloaded; not kept
core_route_9,2026-12-23,f193a5f,bbfb_core,detailed route,0.579,0.000,0.106,,,,654 unloaded buffers removed at global route; stopped in detailed route (76 violations at iteration 13) for the RTL change of c3d3884
lane_rc_3,2026-12-23,f193a5f,bbfb_lane,final,1.316,0.000,0.112,,0,287526,unloaded buffers removed pass by pass (209 in 12 passes); whole sign-off passed and recorded
core_route_10,2026-12-23,c3d3884,bbfb_core,final,0.679,0.000,0.098,,0,,HARMONIC response fix; 706 unloaded buffers removed; detailed route clean; starting utilization 49.74% misses 52% by more than one row
core_eco_3,2026-12-23,c3d3884,bbfb_core,eco,0.693,0.000,0.098,,0,,"whole sign-off failed capacitance at one pin (max_cap6668/X 301.9 fF over 300, an sg13g2_buf_1 from the ECO's repair)"
core_eco_4,2026-12-23,15f1e70,bbfb_core,eco,0.573,0.000,0.095,,0,245350,sg13g2_buf_1 and sg13g2_inv_1 barred from the ECO's repair; whole sign-off passed and recorded; flat timing passes in both modes at both corners
release_0,2026-12-23,15f1e70,bbfb_lane,final,1.316,0.000,0.112,,0,287526,clean checkout with an empty build; lane sign-off failed size equiv gatesim and record on a missing build/bbfb_lane/synth.v that make signoff did not build; top failed only levels; fixed in 9574792
release_1,2026-12-23,9574792,bbfb_lane,final,1.316,0.000,0.112,,0,287526,clean checkout with an empty build (make -k signoff); whole sign-off passed with the recorded figures; floorplan and scan checks pass
release_1,2026-12-23,9574792,bbfb_core,eco,0.573,0.000,0.095,,0,245350,clean checkout with an empty build (make -k signoff); whole sign-off passed (31 checks incl. levels and record); flat timing and clock targets pass; starting utilization 49.74% misses 52% (listed)
core_route_11,2026-12-23,7b9f004,bbfb_core,eco,0.623,0.000,0.097,,0,245220,trial: core inset by one site and one row so that no rail or well passes the outline (GDS then inside the die); whole sign-off passed but the port registers came out at 2.741 ns slow against 2.50 +- 0.15 (spread 2.54 to 2.69 at global route); not kept
core_band_5,2026-12-23,96b7187,bbfb_core,detailed route,0.568,0.000,0.096,35,,,57-row band (six-row strip) with the core inset; TOP_STRIP_VIA_STEP=1; global route passed with 35 gcell edges over; detailed route stopped after 91 iterations at 36 to 110 Metal5 shorts over u_ram0 and u_ram1
core_band_6,2026-12-23,96b7187,bbfb_core,global route,0.535,,0.102,,,,as core_band_5 with TOP_TABLE_GAP=30 under a soft blockage; NUM_CORES=7; GRT-0116 with 358 nets against 252 tracks under u_ram1; slack from the clock tree step
core_band_7,2026-12-23,96b7187,bbfb_core,global route,0.220,,0.129,,,,as core_band_5 with GPL_TIMING_DRIVEN=0; table output registers left their SRAMs; GRT-0116 with 406 nets against 272 tracks; slack from the clock tree step
core_band_8,2026-12-23,96b7187,bbfb_core,global route,0.535,,0.103,,,,as core_band_5 with TOP_STRIP_VIA_STEP=4; GRT-0116 with 418 nets against 296 tracks under u_ram0 and u_ram1; slack from the clock tree step
core_band_9,2026-12-23,96b7187,bbfb_core,global route,0.512,,0.100,,,,as core_band_8 with TOP_WEST_END=100; NUM_CORES=7; GRT-0116 with 417 nets against 235 tracks under u_ram1; slack from the clock tree step
core_band_10,2026-12-23,96b7187,bbfb_core,global route,0.641,,0.108,,,,as core_band_8 with a Metal3 reserve of 0.3; NUM_CORES=7; GRT-0116 with 396 nets against 290 tracks; slack from the clock tree step
core_route_12,2026-12-23,96b7187,bbfb_core,global route,0.426,,0.101,,,,58-row band with the core inset; buffer list; tck chain at placement; TOP_STRIP_VIA_STEP=1; GRT-0116 with 347 nets against 238 tracks under u_ram2; slack from the clock tree step
core_route_13,2026-12-23,96b7187,bbfb_core,final,0.643,0.000,0.085,,0,,as core_route_12 without the clock buffer list; routed clean; port registers 2.571 ns slow and 0.997 ns fast (extracted); tck chain ended 2.1 mm from the mux that the tree builder moved (0.885 ns edge)
core_route_14,2026-12-23,96b7187,bbfb_core,global route,0.533,0.000,0.105,,,,as core_route_12 without the tck chain; NUM_CORES=7; global route passed; not continued
core_route_15,2026-12-23,96b7187,bbfb_core,global route,0.620,,0.102,,,,as core_route_12 with TOP_STRIP_VIA_STEP=4; GRT-0116 with 364 nets against 239 tracks under u_ram2
core_route_16,2026-12-23,96b7187,bbfb_core,global route,0.751,,0.101,,,,as core_route_15 with a Metal3 reserve of 0.3; GRT-0116 with 424 nets against 326 tracks under u_ram0 and u_ram1
core_route_17,2026-12-23,96b7187,bbfb_core,detailed route,0.750,,0.108,,0,,59-row band; NUM_CORES=7; routed clean in 13 iterations; die 4450.00 x 1099.98 um is over the die-area goal so not usable
core_route_18,2026-12-23,bd1a80d,bbfb_core,global route,,,,,,,58-row band; tck chain built on the clock tree; buffer list; TOP_STRIP_VIA_STEP=4; GRT-0116 with 392 nets against 269 tracks under u_ram1; again with 100 congestion iterations: GRT-0116
core_route_19,2026-12-23,bd1a80d,bbfb_core,global route,,,,,,,as core_route_18 with TOP_STRIP_VIA_STEP=1; NUM_CORES=7; GRT-0116 with 363 nets against 238 tracks under u_ram2; again with 100 congestion iterations: GRT-0116
core_route_20,2026-12-23,87e0d74,bbfb_core,final,,,,,0,,as core_route_19 with the first global route allowed to end with overflow (the committed settings); NUM_CORES=7; detailed route clean in 25 iterations; port registers 2.638 ns slow and 1.061 ns fast; tck edge 0.035 ns at the mux
core_eco_5,2026-12-23,87e0d74,bbfb_core,eco,0.673,0.000,0.103,,0,,ECO of core_route_20; 271 hold buffers (1.66%); flat timing passes in both modes at both corners; GDS inside the outline on every layer
core_eco_6,2026-12-23,449e010,bbfb_core,eco,0.673,0.000,0.103,,0,,ECO of core_route_20 with the tck sizing: tck_clock_buf5353 (0.086 ns edge) and tck_clock_buf5356 (0.082 ns) to sg13g2_buf_16; largest tck edge 0.075 ns slow; tck to the mux 1.641 ns slow and 0.661 ns fast
release_2,2026-12-23,d799bee,bbfb_lane,final,1.316,0.000,0.112,,0,287526,release 1.1: clean checkout with an empty build (make -k signoff); final DEF equal to release_1's; whole sign-off and --release pass
release_2,2026-12-23,d799bee,bbfb_core,eco,0.591,0.000,0.096,,0,245907,release 1.1: clean checkout with an empty build (make -k signoff); whole sign-off and --release pass (31 checks incl. levels and record); own scripts pass except starting utilization 49.81% (listed); handoff and read-back pass; DEF equal to core_eco_6
release_2b,2026-12-23,f4b75dd,bbfb_core,eco,0.591,0.000,0.096,,0,245907,clean make -k signoff of the tagged commit v1.1: SIGNOFF PASS at both levels; own scripts pass except starting utilization 49.81% (listed); top and lane DEF equal to release_2
core_band_11,2026-12-23,9215cb1,bbfb_core,global route,0.529,,0.101,,,,trial: 30 um channels and a band of 59 rows with the 1.1 grid; first global route accepted without the congestion allowance; starting utilization 51.4% by the floorplan's count; not continued (east lanes' straps off the grid's phase)
core_band_12,2026-12-23,9215cb1,bbfb_core,global route,,,,,,,trial: 30 um channels and 58 rows; first global route accepted; the global route after the repairs failed (GRT-0232) with 380 nets around the west half of u_ram2
core_route_21,2026-12-23,9215cb1,bbfb_core,detailed route,0.503,0.000,0.106,,0,,trial: 30 um channels, 59 rows, grid in two phases; global route accepted and detailed route clean; channel ground column without rail vias, final report stopped on VSS (PSM-0069)
core_route_22,2026-12-23,9215cb1,bbfb_core,global route,,,,,,,trial: as core_route_21 with the channel ground column laid with the other columns; first global route failed (GRT-0116) with 403 nets against 269 tracks around the west half of u_ram2
core_route_23,2026-12-23,9215cb1,bbfb_core,global route,0.625,0.000,0.112,,,,trial: as core_route_22 with GPL_KEEP_OVERFLOW=0; global route accepted; stopped in detailed routing; port registers 2.556 to 2.745 ns slow on the global routes
core_route_24,2026-12-23,9215cb1,bbfb_core,global route,,,,,,,trial: as core_route_22 with the channel ground column's rail vias kept out of the band; global route after the repairs failed (GRT-0232) with 467 nets against 342 tracks around u_ram0 and u_ram1
core_route_25,2026-12-23,9215cb1,bbfb_core,global route,,,,,,,trial: core_route_24 at eight threads; the same failure
core_band_13,2026-12-23,9215cb1,bbfb_core,global route,,,,,,,trial: as core_route_24 with a Metal3 reserve of 0.15 in the strips; first global route failed (GRT-0116) with 206 nets against 104 tracks through the channels
core_band_14,2026-12-23,9215cb1,bbfb_core,global route,,,,,,,trial: as core_band_13 with soft placement blockages over the channels; first global route failed with 441 nets against 306 tracks around the west half of u_ram2
core_band_15,2026-12-23,9215cb1,bbfb_core,global route,,,,,,,trial: core_band_14 without the Metal3 change; 441 nets against 261 tracks
core_route_26,2026-12-23,9a60fe2,bbfb_core,final,0.671,0.000,0.102,,0,247172,release 1.2 settings; first global route accepted without the congestion allowance; detailed route clean in nine iterations with 9430 decap cells placed ahead of it; starting utilization 50.41%; port registers 2.503 to 2.587 ns slow and 1.000 to 1.034 ns fast (extracted)
core_route_27,2026-12-23,9a60fe2,bbfb_core,detailed route,0.625,0.000,0.112,,0,,probe of the margin: core_route_26 at eight threads (NUM_CORES=8); first global route accepted; detailed route clean; not a release
core_eco_7,2026-12-23,7ba20fb,bbfb_core,eco,0.131,0.000,0.040,,0,247666,ECO of core_route_26 with A_DIN[54] of u_ram0 and A_DIN[25] of u_ram1 buffered at their pins and u_table.output_q[1][19] on sg13g2_sdfrbpq_2; whole sign-off passed and recorded (setup and hold from sign-off); flat timing clock and tck targets pass
release_3,2026-12-23,9a60fe2,bbfb_core,eco,0.356,0.000,,,0,,release 1.2 first try: clean checkout with an empty build (make -k signoff); lane passed; top failed antenna (u_ram0 A_DIN[54] ratio 421) electrical (u_table.output_q[1][19] 334 fF and 2.59 ns at its loads) and record (release 1.1 figures); fixed by the ECO in 7ba20fb
core_eco_8,2026-12-23,9a60fe2,bbfb_core,eco,,,,,,,trials of the ECO after release_3: a buffer after u_table.output_q[1][19] gave a 0.613 ns edge at u_ram1 A_DIN[25]; buffering that pin as well left 18 Metal5 shorts over u_ram0, also with a sg13g2_buf_16 on its driver or a margin of 15%; not kept
release_4,2026-12-23,e79a8ed,bbfb_lane,final,1.316,0.000,0.112,,0,287526,release 1.2: clean checkout of 7ba20fb with an empty build brought to e79a8ed before sign-off; make -k signoff SIGNOFF_FLAGS=--release passed; final DEF equal to release 1.0
release_4,2026-12-23,e79a8ed,bbfb_core,eco,0.131,0.000,0.040,,0,247666,release 1.2: make -k signoff with the release bars gives SIGNOFF PASS (31 checks incl. levels and record) and every own script passes (starting utilization 50.41%); handoff and read-back pass; DEF equal to core_eco_7
slack_probe_1,2026-12-24,66e19e1,bbfb_core,eco,0.131,0.000,0.040,,0,247666,release 1.2 rebuilt from 66e19e1 (final +0.671 ns; ECO +0.465 ns in the flow); sign-off slack check +0.131/+0.040 ns as recorded; 0.48 of the 0.54 ns gap is the platform's via resistance (a tenth of the technology LEF's) and 0.21 the ECO's reroute of a neighbouring net (runs/core_eco.rst)
core_bus_1,2026-12-23,83dc3b5,bbfb_core,global route,,,,,,,first form of the pair selects on the release 1.2 outline; global route accepted; busiest strip cut 120 nets against 90; climbs over u_ram1 and u_ram2 135 and 147 against 98 and 101 (runs/core_buses.rst)
core_bus_2,2026-12-23,83dc3b5,bbfb_core,global route,,,,,,,as core_bus_1 with 58 rows and 40 um channels; first global route failed (GRT-0232) 407 nets against 269 tracks under u_ram1
core_bus_3,2026-12-23,3fd8945,bbfb_core,global route,,,,,,,second form of the pair selects (half select at each SRAM); global route accepted; strip cut at u_ram1 east 132 against 90; climb over u_ram1 158 against 98; 1468 repeaters in the strips
core_bus_4,2026-12-23,3fd8945,bbfb_core,clock tree,,,,,,,as core_bus_3 with 58 rows and 40 um channels; clock tree step stopped (ODB-0370) on an SRAM tap at a root delay buffer; fixed in 1f0e2a2
core_bus_5,2026-12-23,3fd8945,bbfb_core,global route,,,,,,,pair select gates moved bit by bit to the inner SRAM's registers; first global route failed (GRT-0116) 479 nets against 318 tracks under u_ram0 and u_ram1
core_bus_6,2026-12-23,3fd8945,bbfb_core,global route,,,,,,,output registers held at their pins in global placement and a Metal2 region adjustment in the channels; first global route failed (GRT-0116) 390 nets against 281 tracks under u_ram1
core_bus_7,2026-12-23,3fd8945,bbfb_core,global route,,,,,,,core_bus_6 with 58 rows; first global route failed 842 nets against 675 tracks over the east half
core_bus_8,2026-12-23,3fd8945,bbfb_core,global route,,,,,,,core_bus_6 with a 30 um gap in each SRAM pair; first global route failed 423 nets against 270 tracks under u_ram1
core_bus_9,2026-12-23,44d0104,bbfb_core,global route,,,,,,,second form with no TopMetal1 reserve; first global route failed (GRT-0116) with hot spots in the strip under u_ram1
core_bus_10,2026-12-23,44d0104,bbfb_core,global route,,,,,,,core_bus_9 with Metal3 at 0.35; first global route failed (GRT-0116)
core_bus_11,2026-12-23,44d0104,bbfb_core,global route,,,,,,,core_bus_10 with 58 rows at four threads; first global route failed (GRT-0116)
core_bus_12,2026-12-24,44d0104,bbfb_core,detailed route,0.462,0.000,0.108,,0,,output registers held at their pins and pair selects beyond the inner SRAMs with no TopMetal1 reserve on the release 1.2 outline; global route accepted; detailed route clean; one antenna left (s_axi_wdata[12]); busiest strip cut 116 against 90; every climb within capacity
core_bus_13,2026-12-24,44d0104,bbfb_core,global route,,,,,,,core_bus_12 with Metal3 at 0.35; first global route accepted; global route after the repairs failed (GRT-0232) in the 30 um south channel
core_bus_14,2026-12-24,b5e014d,bbfb_core,detailed route,0.825,0.000,0.101,,1231,,core_bus_12 with 58 rows and 40 um channels and the LEF via resistance (starting utilization 52.89%); global route accepted; detailed route stopped at 1231 violations beside the west pair's selects (Metal5 shorts at x 1597 to 1613 um); not continued
core_bus_15,2026-12-24,b5e014d,bbfb_core,global route,0.677,0.000,0.092,,,,core_bus_14 with Metal3 at 0.35 at four threads; global route accepted; busiest strip cut 116 against 94; not continued
core_bus_16,2026-12-24,49979e7,bbfb_core,detailed route,0.790,0.000,0.109,,85,,core_bus_14 with the pair selects spread up the band (58 rows and 40 um channels; four threads); global route accepted; detailed route stopped at 85 violations after its second pass to free the machine
core_route_28,2026-12-24,49979e7,bbfb_core,final,-0.725,-8.987,0.107,,0,,committed settings at seven threads; global route accepted (+0.648/+0.094 ns estimated); detailed route clean; extracted with the LEF via resistance the masks of u_ram0 and u_ram3 missed setup (u_ram0 A_BM -0.725 ns) behind the write gating of the masks; fixed in fdeabb6
core_route_29,2026-12-24,49979e7,bbfb_core,detailed route,0.648,0.000,0.094,,0,,neighbour of core_route_28 at eight threads; same global route figures; detailed route clean; superseded by the mask fix
release_5,2026-12-24,7761183,bbfb_lane,final,1.316,0.000,0.112,,0,287526,release 1.3: clean clone of 7761183 with an empty build; lane signoff with the release bars SIGNOFF PASS (30 checks); lane unchanged
release_5,2026-12-24,7761183,bbfb_core,final,0.338,0.000,0.103,,0,248705,release 1.3: clean clone of 7761183 with an empty build at seven threads; global route accepted (+0.804/+0.109 ns estimated); detailed route clean after antenna rounds; extracted with the LEF via resistance; starting utilization 50.56%
core_route_30,2026-12-24,7761183,bbfb_core,detailed route,0.804,0.000,0.109,,0,,neighbour of release_5 at eight threads; global route accepted with the same figures; detailed route clean with one antenna net left for the ECO
core_route_32,2026-12-24,41463ac,bbfb_core,global route,,,,,,,neighbour of release_5 at placement density 0.70 (four threads); first global route accepted; global route after the repairs failed (GRT-0232) with 814 nets against 701 tracks over the east half
core_eco_9,2026-12-24,7761183,bbfb_core,eco,0.786,0.000,0.103,,0,249228,probe: the ECO of release_5 with one added buffer on the table write net at u_ram1 A_DIN[25]; detailed route clean
core_route_33,2026-12-24,41463ac,bbfb_core,global route,,,,,,,neighbour of release_5 at placement density 0.80 (four threads); first global route failed (GRT-0116) with 212 nets across the band's edge against 106 tracks of the channels
core_route_31,2026-12-24,41463ac,bbfb_core,detailed route,0.804,0.000,0.109,,32,,neighbour of release_5 at four threads; global route accepted with the same figures; detailed route stopped at 32 violations after 50 minutes
core_eco_10,2026-12-24,cc261b7,bbfb_core,eco,0.786,0.000,0.103,,0,,release_5 ECO with a 2 um blockage beside the SRAMs' side edges; routed clean; whole sign-off passed every check that ran but drc (NW.b1 at 39.11 514.32 um: a cell's NWell 1.84 um from u_ram0); IR 0.40/0.14 %
core_eco_11,2026-12-24,41463ac,bbfb_core,eco,0.788,0.000,0.106,,0,,release_5 ECO with a 3 um blockage beside the SRAMs' side edges (65 cells moved out); detailed route clean after its antenna rounds; whole sign-off with --record: every check passed but electrical (u_ram0 A_DIN[28] 0.396 ns edge at the fast corner against 0.38)
release_5,2026-12-24,7761183,bbfb_core,eco,0.786,0.000,0.103,,0,249228,release 1.3 candidate ECO (no listed pins; slew repair and four tck buffers); routed clean; whole sign-off with --record passed every check that ran but drc (NW.b1 at 39.11 514.32 um); mutants and record not reached; not released
core_eco_12,2026-12-24,d618d9e,bbfb_core,eco,0.879,0.000,0.106,,0,249235,ECO on release_5's final database: one root delay buffer out; u_ram0's SRAM tap one buffer up its branch; pin buffer at u_ram0 A_DIN[28]; 366 nets rerouted; detailed route clean; clock targets pass at both corners; whole sign-off with --record: SIGNOFF PASS (setup +0.882 hold +0.102)
core_route_34,2026-12-24,cc261b7,bbfb_core,detailed route,0.804,0.000,0.109,,0,,neighbour of release_5 and release_6 at four threads: detailed route again from core_route_31's saved global route; clean after 54 minutes with one antenna net left for the ECO
release_6,2026-12-24,d618d9e,bbfb_core,eco,0.879,0.000,0.106,,0,249235,release 1.3: clean clone of d618d9e with an empty build; lane and top final DEF equal to release_5's; ECO DEF equal to core_eco_12's; make -k signoff SIGNOFF_FLAGS=--release at d390026: SIGNOFF PASS at both levels and every own script passed
core_route_35,2026-12-24,c3f1a72,bbfb_core,global route,,,,,,,neighbour of release_6 at placement density 0.70 and seven threads; first global route accepted; the route after the repairs left 931 tracks of overflow and failed (GRT-0232); most overflow in the strips under the western SRAMs and in the south channel
core_route_36,2026-12-24,c3f1a72,bbfb_core,global route,,,,4741,,,neighbour of release_6 at placement density 0.80 and seven threads; first global route failed (GRT-0116) with 4741 tracks of overflow on 442 short gcell edges; most overflow in the strips under the western SRAMs and in the south channel
core_route_37,2026-12-24,a8f0ac5,bbfb_core,detailed route,0.879,0.000,0.113,,0,249622,plain channels (rows out of the two channels; Metal2 reserve 0.15 there and 0.65 elsewhere); first global route accepted; detailed route clean in 26 minutes; final report -0.413 ns on u_table.row_data[47] (a buffer driving 0.59 pF); clock targets pass at both corners before the ECO
core_route_38,2026-12-24,a8f0ac5,bbfb_core,detailed route,0.349,0.000,0.063,,2563,,neighbour of core_route_37 at placement density 0.70; global route accepted; detailed route stopped by the stage's one-hour limit at 2563 violations over and under the west half of u_ram2
core_route_39,2026-12-24,a8f0ac5,bbfb_core,detailed route,0.890,0.000,0.111,,0,,neighbour of core_route_37 at placement density 0.80; global route accepted; detailed route clean
core_route_40,2026-12-24,a8f0ac5,bbfb_core,detailed route,0.879,0.000,0.113,,0,,neighbour of core_route_37 at four threads; placement and global and detailed route DEFs equal to core_route_37's
core_route_41,2026-12-24,a8f0ac5,bbfb_core,detailed route,0.879,0.000,0.113,,0,,neighbour of core_route_37 at eight threads (clean clone); DEFs equal to core_route_37's
core_band_16,2026-12-24,a8f0ac5,bbfb_core,global route,,,,5744,,,probe: as core_route_37 with each pin strip held to 40% cell density during global placement; first global route congestion 5744 (0.75) 9567 (0.70) 5256 (0.80) tracks against 5487 8705 5936 without; not kept
release_7,2026-12-24,a8f0ac5,bbfb_lane,final,1.316,0.000,0.112,,0,287526,release 1.3: clean clone of a8f0ac5 with an empty build; lane final DEF equal to release_6's
release_7,2026-12-24,a8f0ac5,bbfb_core,final,-0.413,-0.413,0.113,,0,249622,release 1.3: clean clone of a8f0ac5 with an empty build at seven threads; route and final DEFs equal to core_route_37's; starting utilization 50.56%
core_eco_13,2026-12-24,c255f66,bbfb_core,eco,0.702,0.000,0.113,,0,250329,release_7's ECO: no clock edit and no pin buffer; 372 nets rerouted; detailed route and antenna rounds clean; DEF equal to the same ECO on core_route_37; whole sign-off with --record failed antenna (net16956 ratio 248 on Metal5) and electrical (2.877 ns edge on net18231) and was stopped
core_route_42,2026-12-24,a8f0ac5,bbfb_core,final,0.997,0.000,0.087,,0,,probe of density 0.80 as the committed setting (7acb691; core_route_39 continued to its final stage): final report +0.997 ns; port registers 2.534 to 2.672 ns at the slow corner against 2.50 +- 0.15
core_eco_14,2026-12-24,a8f0ac5,bbfb_core,eco,,,,,29,,probe: core_route_42's ECO taking one root delay buffer out (settings on the command line); detailed route left 29 violations over the west half of u_ram2 and extraction stopped on 38 shorts (RCX-0577); density 0.80 not kept
core_route_43,2026-12-24,7acb691,bbfb_core,detailed route,0.708,0.000,0.077,,37,,neighbour of 7acb691 at placement density 0.85; global route accepted; detailed route stopped at 37 violations after 32 passes when density 0.80 was not kept; no result
core_eco_15,2026-12-24,34957fa,bbfb_core,eco,0.650,0.000,0.113,,0,,release_7's ECO: buffer beside _12073_/A2 (Metal5 antenna) and sg13g2_buf_16 on the driver of net18231 (2.877 ns edge); 373 nets rerouted; detailed route clean
core_eco_16,2026-12-24,34957fa,bbfb_core,eco,0.705,0.000,0.113,,0,,probe: core_eco_15's settings with one more buffer on the table write net at u_ram1 A_DIN[25] on core_route_37's final database; detailed route clean
core_route_44,2026-12-24,55d6201,bbfb_core,detailed route,0.924,0.000,0.114,,976,,probe: centre units moved into the centre after global placement without the strip cap (55d6201's first half); density 0.70; 273 cells moved; detailed router gave up after five rounds at 976 violations over u_ram1 and u_ram0
core_route_45,2026-12-24,55d6201,bbfb_core,detailed route,0.964,0.000,0.105,,0,,probe: centre units moved without the strip cap; density 0.80; 68 cells moved; detailed route clean; at 0.75 the same change moved no cell and gave release_7's placement and clock tree DEFs
core_route_46,2026-12-24,55d6201,bbfb_core,detailed route,0.914,0.000,0.114,,0,,neighbour of 55d6201 at density 0.70 (centre units moved and the strip under u_ram0 capped at 28%); first global route accepted (8908); detailed route clean in 19 minutes
release_8,2026-12-24,55d6201,bbfb_lane,final,,,,,0,,trial release run: clean clone of 55d6201 with an empty build; lane final DEF equal to release_7's
release_8,2026-12-24,55d6201,bbfb_core,final,0.818,0.000,0.111,,0,,trial release run at seven threads; first global route accepted (6115); busiest strip cut 120/90 and every climb within capacity; fill-table SRAM offsets -0.326 and -0.317 ns (u_ram0 and u_ram3) at the slow corner against -0.60 +- 0.15; not signed off; 55d6201 taken back
core_route_48,2026-12-24,55d6201,bbfb_core,detailed route,,,,,0,,neighbour of release_8 at four threads; route DEF equal to release_8's
core_route_47,2026-12-24,55d6201,bbfb_core,detailed route,0.870,0.000,0.110,,22,,neighbour of 55d6201 at density 0.80; first global route accepted (5924); detailed route left 22 violations over u_ram1 after 14 rounds; a second detailed route did not close and was stopped
core_eco_17,2026-12-24,55d6201,bbfb_core,eco,-0.107,-0.185,0.059,,0,,probe on release_8: u_ram0's tap moved to clknet_4_0_0__00415_ and u_ram3's to clock_root_delay19275; detailed route clean; SRAM offsets -0.437 -0.373 -0.709 -0.399 ns at the slow corner; not kept
core_eco_18,2026-12-24,55d6201,bbfb_core,eco,,,,,,,probe on release_8: core_eco_17 with u_ram3's tap buffers and a branch buffer as sg13g2_buf_16; stopped at ODB-0368 (a held early clock buffer cannot change master)
core_band_17,2026-12-24,7451079,bbfb_core,detailed route,0.762,0.000,0.107,,0,,probe of band-holds (centre units moved; strips under u_ram0 and u_ram1 held to 28% and 41% in global placement) at density 0.70; first global route accepted (10946); detailed route clean
core_band_18,2026-12-24,7451079,bbfb_core,final,0.716,0.000,0.102,,0,,probe of band-holds at density 0.75 (four threads); first global route accepted (4428); busiest strip cut 138/90; detailed route clean; port registers up to 2.718 ns at the slow corner against 2.65
core_band_19,2026-12-24,7451079,bbfb_core,detailed route,0.908,0.000,0.095,,0,,probe of band-holds at density 0.80; first global route accepted (4810); detailed route clean
core_eco_19,2026-12-24,7451079,bbfb_core,eco,0.786,0.000,0.102,,0,,probe: core_band_18's ECO with one root delay buffer out and no pin buffer or resize; 286 nets rerouted; detailed route clean; every clock target passes at both corners
core_band_20,2026-12-24,7451079,bbfb_core,detailed route,,,,,0,,probe of band-holds at density 0.75 and eight threads (clean clone of the branch with the lane of release_7 copied in); placement and route DEFs equal to core_band_18's at four threads
core_signoff_1,2026-12-24,7451079,bbfb_core,signoff,0.758,0.000,0.101,,0,,probe: whole sign-off of core_eco_19 (lane first: SIGNOFF PASS); top: 30 checks pass and record fails only on its figures against release_7's record (setup 0.758 against 0.577 within 0.167; 8 excepted endpoints against 12); power 63.28 mW; not a release
release_9,2026-12-24,287b084,bbfb_lane,final,1.316,0.000,0.112,,0,287526,release 1.3: clean clone of 287b084 with an empty build; lane final DEF equal to release_7's (sha256 243b008f); setup and hold from the lane's sign-off
release_9,2026-12-24,287b084,bbfb_core,final,0.716,0.000,0.102,,0,250026,release 1.3: clean clone of 287b084 with an empty build at seven threads; global-route estimates and final figures equal to core_band_18's at four threads; detailed route clean; busiest strip cut 138/90; starting utilization 50.56%
core_eco_20,2026-12-24,287b084,bbfb_core,eco,0.786,0.000,0.102,,0,250208,release_9's first ECO: one root delay buffer out and three tck drivers given sg13g2_buf_16; 286 nets rerouted; detailed route clean; make clock-targets-tck failed at the slow corner (largest edge 0.100 ns against 0.084); replaced by core_eco_22
core_signoff_2,2026-12-24,287b084,bbfb_core,signoff,0.758,0.000,0.101,,0,250208,whole sign-off of core_eco_20 with --record after the lane's run (SIGNOFF PASS at both levels; record at 62a109b); then make -k signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS at both levels and one project script failed (clock-targets-tck)
core_band_21,2026-12-24,287b084,bbfb_core,final,-0.623,-1.023,0.111,,0,249346,neighbour of release_9 at density 0.70 and seven threads; global-route estimates equal to core_band_17's at four threads; detailed route clean; final report misses at u_ram3 address pins (no ECO run)
core_band_22,2026-12-24,287b084,bbfb_core,final,-0.047,-0.047,0.100,,0,251717,neighbour of release_9 at density 0.80 and seven threads; global-route estimates equal to core_band_19's at four threads; detailed route clean; no ECO run
core_eco_21,2026-12-24,d4bd85b,bbfb_core,eco,0.783,0.000,0.102,,0,250179,probe on a copy of release_9's final database: each tck net with an edge over 0.080 ns split by an sg13g2_buf_8 halfway (two nets); 285 nets rerouted; detailed route clean; largest tck edge 0.078 ns at the slow corner
core_eco_22,2026-12-24,d4bd85b,bbfb_core,eco,0.783,0.000,0.102,,0,250179,release_9's ECO at d4bd85b (the ECO stage alone built again): figures equal to core_eco_21's; every clock target and tck passes
core_eco_23,2026-12-24,d4bd85b,bbfb_core,eco,0.786,0.000,0.102,,0,250193,probe: core_eco_22 with one added buffer on the table write net at u_ram1 A_DIN[25]; 287 nets rerouted; detailed route clean
core_signoff_3,2026-12-24,4a15a2c,bbfb_core,signoff,0.757,0.000,0.102,,0,250179,release_9: whole sign-off of core_eco_22 with --record (SIGNOFF PASS; record at 4a15a2c); then make -k signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS at both levels (30 and 31 checks) and every project script passed; hand-off written and read back
corner_mix_1,2026-12-24,d4bd85b,bbfb_core,eco,,,0.096,,,,make corner-mix on core_eco_22: the fast corner's CLK_CFG hold paths (100) read the same with both corners loaded and with the fast corner alone; MIX_SPEF_ONCE=1 fails the comparison (4844 lines)
core_eco_24,2026-12-24,19cdc3d,bbfb_core,eco,-0.549,-0.852,0.084,,0,249876,probe: the ECO on core_band_21's final database (density 0.70); detailed route clean; setup miss at u_ram3 A_ADDR[5] stays (address logic at the band's centre; inv_1 repeaters on wires up to 1110 um); port registers 2.317 ns at the slow corner against 2.50 +- 0.15 (2.421 before the ECO)
core_eco_25,2026-12-24,19cdc3d,bbfb_core,eco,0.868,0.000,0.101,,0,251962,probe: the ECO on core_band_22's final database (density 0.80); detailed route clean; every clock target and tck passes
release_10,2026-12-24,cc41d35,bbfb_lane,signoff,,,,,0,,release 1.3 at its tag: clean clone of cc41d35 with an empty build; make -k signoff SIGNOFF_FLAGS=--release builds and signs off both levels (SIGNOFF PASS lane 30 checks); lane final DEF equal to release_9's
release_10,2026-12-24,cc41d35,bbfb_core,signoff,0.757,0.000,0.102,,0,250179,release 1.3 at its tag: clean clone of cc41d35 with an empty build; final and ECO DEFs equal to release_9's; SIGNOFF PASS (31 checks) and every project script passed; hand-off written and read back (widest gap 0.011 ns)
grade_probe_1,2026-12-25,9be1a34,bbfb_lane,signoff,0.675,0.000,0.112,,0,,probe: release 1.3's lane signed off at 130 MHz; every check passed but power (workload at 8.334 ns); a power-only run with +period_ns=7.692 passed (12.245 mW)
grade_probe_2,2026-12-25,9be1a34,bbfb_core,signoff,0.170,0.000,0.102,,0,250179,probe: release 1.3's top signed off at 130 MHz; every timing check passed (worst setup: synchronized configuration reset into u_lane2); levels failed with the lane's power and record had no row
grade_probe_3,2026-12-25,9be1a34,bbfb_core,flat,0.049,0.000,0.063,,,,probe: release 1.3's layout timed flat at 130 MHz (make flat-timing GRADE=130); worst setup on the configuration reset into u_lane2
eco_measure_1,2026-12-24,283f7f6,bbfb_core,eco,,,,,0,,the ECO's measured root-delay choice on release_9's final database: port registers 2.544 to 2.718 / 1.066 to 1.136 ns; one buffer out chosen; ECO DEF byte for byte release 1.3's
core_grade_1,2026-12-24,a4851a6,bbfb_core,detailed route,0.331,0.000,0.106,,1313,,flow at 7.692 ns: SRAM-input logic at its SRAM; drives fitted from 200 um (766 and 56 cells); tck on legal sites; detailed route left 1313 violations at the pair selects and over u_ram1; extraction refused
core_grade_2,2026-12-24,ca70c77,bbfb_core,detailed route,0.319,0.000,0.106,,31,,probe at 7.692 ns: SRAM-input logic moved and no drive fitting; 31 to 41 violations over u_ram1 after two calls; stopped
core_grade_3,2026-12-24,73f1ed2,bbfb_core,detailed route,0.268,0.000,0.098,,111,,probe at 7.692 ns: drives fitted from 200 um and SRAM-input logic left in place; 111 to 1012 violations; stopped
core_grade_4,2026-12-24,790edc4,bbfb_core,detailed route,0.227,0.000,0.113,,880,,probe at 7.692 ns: release 1.3's settings; 880 to 1165 violations at the pair selects; stopped
core_grade_5,2026-12-25,dea3c57,bbfb_core,final,0.273,0.000,0.102,,0,,pair selects stacked over 16 rows; drives fitted only under 0.5 ns of slack (4 cells); detailed route clean; its ECO (core_eco_26) split 3 tck nets and moved 110 cells beside the SRAM side edges and stopped at 702 violations
core_grade_6,2026-12-25,dea3c57,bbfb_core,final,0.122,0.000,0.102,,0,,core_grade_5 without drive fitting; detailed route clean
core_grade_7,2026-12-25,0242d18,bbfb_core,eco,0.449,0.000,0.118,,0,,layout of release 1.4: side-edge rows free from global placement; root delay aimed on plan; tck 180 um apart; detailed route clean; final +0.449/+0.118; ECO chose no root change and split no tck net
core_grade_8,2026-12-25,0242d18,bbfb_core,eco,0.449,0.000,0.118,,0,,neighbour of core_grade_7 at eight threads; final and ECO DEFs byte for byte core_grade_7's
core_grade_9,2026-12-25,0242d18,bbfb_core,eco,0.449,0.000,0.118,,0,,neighbour of core_grade_7 at four threads; final and ECO DEFs byte for byte core_grade_7's
core_grade_10,2026-12-25,0242d18,bbfb_core,eco,0.491,0.000,0.113,,0,,neighbour at density 0.80; detailed route clean; final +0.491/+0.113; ECO chose no root change; every clock target and tck passes; flat +0.290 at 130 MHz
record_1,2026-12-25,c204bcb,bbfb_lane,signoff,0.675,0.000,0.112,,0,,sign-off of the lane at 130 MHz with --record on release 1.3's lane (SIGNOFF PASS 29 checks); at 120 MHz SIGNOFF PASS 30 checks (+1.316)
record_1,2026-12-25,c44b32f,bbfb_core,signoff,0.446,0.000,0.116,,0,252780,sign-off of core_grade_7's layout with --record: SIGNOFF PASS at 130 MHz (30 checks) and at 120 MHz (30 checks; +1.008 ns); power 68.64 and 63.36 mW
core_grade_11,2026-12-25,0242d18,bbfb_core,detailed route,0.103,0.000,0.111,,4,,neighbour of core_grade_7 at density 0.70; detailed route left 4 Metal5 shorts over u_ram1; extraction refused; one further detailed-route call on its routed database closed them (probe)
core_grade_12,2026-12-25,c44b32f,bbfb_core,final,-1.115,-5.5,0.103,,0,,neighbour at density 0.70 with further route calls: detailed route clean after one further call; reorder release path -1.115 at final; ECO without timing repair -1.065
core_eco_27,2026-12-25,ce0bd01,bbfb_core,eco,-0.146,-0.146,0.102,,0,,ECO with setup repair and no margin on core_grade_12: repair read +0.012; extracted -0.146
core_eco_28,2026-12-25,6b0576a,bbfb_core,eco,0.025,0.000,0.102,,0,,ECO with setup repair at 0.2 ns margin on core_grade_12: setup and hold met; clock targets FAIL at slow (table SRAM -0.433 ns; tck edge 0.090 ns after 1 split); flat -0.230 at 130 MHz
core_eco_29,2026-12-25,6b0576a,bbfb_core,eco,0.449,0.000,0.118,,0,,ECO with setup repair at 0.2 ns margin on core_grade_7: no path within the margin; ECO DEF byte for byte core_grade_7's
grade_probe_4,2026-12-25,6b0576a,bbfb_core,signoff,-0.014,-0.014,0.100,,0,,probe: sign-off at 130 MHz of the density 0.70 neighbour (core_grade_12 with core_eco_28): 29 checks pass; slack fails at u_reorder.release_q[31] by 0.014 ns; record fails (the release layout's rows)
release_11,2026-12-25,23e19b6,bbfb_lane,signoff,0.675,0.000,0.112,,0,,release 1.4: clean clone of 23e19b6 with an empty build; make -k signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS bbfb_lane (30 checks, +1.316) and bbfb_lane_130 (30 checks, +0.675); final DEF equal to release 1.3's
release_11,2026-12-25,23e19b6,bbfb_core,signoff,0.446,0.000,0.116,,0,252780,release 1.4: final and ECO DEFs equal to core_grade_7's; SIGNOFF PASS bbfb_core (31 checks, +1.008) and bbfb_core_130 (31 checks, +0.446); every project script passed; hand-off written and read back (widest gap 0.014 ns); tagged v1.4
core_eco_30,2026-12-25,b95de20,bbfb_core,eco,0.439,0.000,0.118,,0,,ECO with SRAM taps from measured offsets on core_grade_7: u_ram2 and u_ram3 tap buffers to sg13g2_buf_4; table SRAMs -0.705 to -0.511 / -0.289 to -0.193 ns; one round; sign-off at 130 MHz SIGNOFF PASS +0.436 / +0.116 (run by hand on the same ECO DEF before the commit)
core_eco_31,2026-12-25,1ae993e,bbfb_core,eco,-0.126,-0.179,0.102,,0,,draft of b95de20 on core_grade_12 (taps and held tck site; one round): u_ram0 tap up one level with sg13g2_buf_8; every clock and tck target passes; final report -0.126 at u_reorder.entry_q[5][23]
core_eco_32,2026-12-25,1ae993e,bbfb_core,eco,,,,,,,draft of b95de20 on core_grade_12 with rounds and the default price of area: round 2 repair stopped at -0.091 ns; its detailed route cycled at 25 to 27 Metal5 violations and was stopped
core_eco_33,2026-12-25,1ae993e,bbfb_core,eco,,,,,13,,draft of b95de20 on core_grade_12 with area priced low: u_ram0 tap wire redrawn after its buffer's resize; 14 Metal5 shorts; 13 after three further calls; extraction refused
core_eco_34,2026-12-25,b95de20,bbfb_core,eco,0.135,0.000,0.102,,0,,ECO of b95de20 on core_grade_12 (density 0.70): u_ram0 tap up one level keeping sg13g2_buf_16; round 1 +0.003; round 2 +0.135 / +0.102; every clock and tck target passes; flat 130 MHz -0.363
core_eco_35,2026-12-25,b95de20,bbfb_core,eco,0.439,0.000,0.118,,0,,ECO of b95de20 on core_grade_9 (four threads): ECO DEF byte for byte core_eco_30's
core_eco_36,2026-12-25,b95de20,bbfb_core,eco,0.491,0.000,0.113,,0,,ECO of b95de20 on core_grade_10 (density 0.80): no tap edited; one round; every clock and tck target passes
core_eco_37,2026-12-25,b95de20,bbfb_core,eco,0.439,0.000,0.118,,0,,ECO of b95de20 on core_grade_8 (eight threads): ECO DEF byte for byte core_eco_30's
antenna_probe_1,2026-12-25,b95de20,bbfb_core,antenna probe,,,,,0,,stricter copy of the kit's antenna deck (a diode counts at a layer only where the wires up to that layer reach it) on the top GDS of core_eco_30 with the lanes: no violation
grade_probe_5,2026-12-25,b95de20,bbfb_core,signoff,0.177,0.000,0.100,,0,262653,probe: sign-off at 130 MHz of the density 0.70 neighbour after core_eco_34: 29 checks pass; electrical fails (u_ram3 A_CLK edge 0.641 ns against 0.595 ns at slow); record fails (the release layout's rows); power 69.33 mW
release_12,2026-12-25,b95de20,bbfb_lane,signoff,0.675,0.000,0.112,,0,,release 1.4: clean clone of b95de20 with an empty build; make -k signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS bbfb_lane (30 checks; +1.316) and bbfb_lane_130 (30 checks; +0.675); final DEF equal to release 1.3's
release_12,2026-12-25,b95de20,bbfb_core,signoff,0.436,0.000,0.116,,0,252708,release 1.4: final DEF equal to core_grade_7's and ECO DEF to core_eco_30's; SIGNOFF PASS bbfb_core (31 checks; +0.995) and bbfb_core_130 (31 checks; +0.436); every project script passed; hand-off written and read back (widest gap 0.014 ns); tagged v1.4
grade_probe_6,2026-12-25,b95de20,bbfb_core,flat timing,0.259,0.000,0.092,,,,probe: scripts/flat_timing.tcl by hand on release_12's netlists with sign-off's own SPEF files and the kit's Liberty 0.1.4; func mode; 130 MHz setup +0.259 (+0.500 across a lane boundary); 120 MHz +0.600 (+1.141); hold +0.092
core_eco_38,2026-12-25,ab8b1ed,bbfb_core,eco,-0.142,,0.102,,0,,draft after b95de20 on core_grade_12: a buffer of its own below u_ram3's clock pin (edge over its limit) and its tap resized to sg13g2_buf_16; three rounds at -0.173 / -0.114 / -0.142; not kept (core_eco_30's DEF unchanged with it)
core_frozen_1,2026-12-25,91d91c0,bbfb_core,global route,,,,7490,,,frozen outline 4450.00 x 1096.20 um (50 um channels; 58 band rows; seven strip rows) with release 1.4's settings and RTL; first global route failed (GRT-0116): 410 nets against 296 tracks under the west half of u_ram1; tightest gcell 202%; with the congestion allowance the repairs stayed at about 3;600 and the run was stopped
core_frozen_2,2026-12-25,6d805a6,bbfb_core,global route,,,,6447,,,core_frozen_1 on this release's RTL with the flow at 120 MHz; first global route failed; tightest gcell 174% under u_ram0; stopped in the repair loop at an overflow of about 520
core_frozen_3,2026-12-25,6d805a6,bbfb_core,route,,,,4045,55,,core_frozen_2 with a Metal3 reserve of 0.35; first global route failed (tightest gcell 169% under u_ram1); with the congestion allowance it reached detailed routing: 70 violations after the first call; 49 to 55 in the third further call (Metal5 over u_ram1); stopped
core_frozen_4,2026-12-25,d0ea8de,bbfb_core,global route,,,,4496,,,frozen outline with the flow at 130 MHz and a Metal3 reserve of 0.35; first global route failed (tightest gcell 155% under u_ram0); stopped
lane_reset_1,2026-12-25,989497e,bbfb_lane,final,1.155,0.000,0.060,,0,285993,lane of release 1.5: configuration registers with a synchronous clear; stated outline 2200.00 x 438.48 um (sized from the netlist it took a 115th row); starting utilization 54.7%; final report at 8.333 ns; identical in every later build
core_reset_1,2026-12-25,707381c,bbfb_core,final,-0.293,-1.163,0.065,,0,,release 1.5 RTL with release 1.4's settings (density 0.75); detailed route clean in its first call; final report at 7.692 ns misses setup on u_table.host_rdata[0]
core_eco_39,2026-12-25,707381c,bbfb_core,eco,,,,,16,,ECO on core_reset_1: one root delay buffer added; two tck nets split; setup repair; the reroute of 155 nets left 16 violations on Metal5 over u_ram1 after the further calls; final report stopped (RCX-0577)
core_reset_2,2026-12-25,d0ea8de,bbfb_core,final,0.112,0.000,0.109,,0,,core_reset_1 with placement density 0.80; detailed route clean; final DEF md5 688ce165; release_13 built it again byte for byte
core_eco_40,2026-12-25,d0ea8de,bbfb_core,eco,0.186,0.000,0.109,,0,,ECO on core_reset_2: root delay kept; no tap edited; no tck split; 98 nets rerouted clean; one round; sign-off then read u_ram0 A_REN at 0.645 ns against 0.595 ns (electrical)
core_eco_41,2026-12-25,addf2a3,bbfb_core,eco,0.208,0.000,0.109,,0,,core_eco_40 with a pin buffer at u_ram0 A_REN; one round; ECO DEF md5 4c39ad3c; layout of release 1.5
record_2,2026-12-25,999a212,bbfb_core,signoff,0.401,0.000,0.107,,0,255241,sign-off with --record of core_reset_2 + core_eco_41 and lane_reset_1 in a clean clone: SIGNOFF PASS bbfb_lane and bbfb_lane_130 (29 checks; +1.235/+0.594); SIGNOFF OPEN bbfb_core and bbfb_core_130 (29 checks; +0.761/+0.401; only the pending die-area goal open); 120 MHz flat timing skipped after the failing floorplan check (fixed in 6a83f6c)
release_13,2026-12-25,e3d4e25,bbfb_lane,signoff,0.594,0.000,0.086,,0,285993,release 1.5: clean clone of fcdcc7d; ECO at addf2a3; make -k signoff SIGNOFF_FLAGS=--release at e3d4e25: SIGNOFF PASS bbfb_lane (30 checks; +1.235) and bbfb_lane_130 (30 checks; +0.594); record check against record_2 passed
release_13,2026-12-25,e3d4e25,bbfb_core,signoff,0.401,0.000,0.107,,0,255241,release 1.5: final DEF equal to core_reset_2's (md5 688ce165); SIGNOFF FAIL bbfb_core and bbfb_core_130 on the pending die-area goal alone (30 checks passed each; +0.761/+0.401); floorplan check fails the frozen outline and pins (pending); flat timing +0.531/+0.137; hand-off read-back 0.022 ns gap into u_lane2 over its 0.020 margin (pending); read-back selftest passed
