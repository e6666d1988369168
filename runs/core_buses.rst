Fill-table buses and the band for release 1.3
=============================================

Release 1.2 routed its band with a thin margin. At global route the busiest
section, between ``u_ram1`` and the centre, carried about 320 nets, and 6 of 11
runs of neighbouring settings failed (``runs/core_channels.rst``). The cause
lay in the fill table's buses: all four SRAMs' 64-bit read words ran to one
select at the centre. Release 1.3 selects the row word and the host word at
each SRAM pair ("Fill-table buses" in the plan) and rebuilds the band around
that. Every run below is of the top at seven threads unless the table says
otherwise, with the lane of release 1.0, and each was judged at global route
with ``make strip-usage``.

RTL
---

The first form of the pair selects (``83dc3b5``) used one half bit for all
four SRAMs, so the host select of a 32-bit word took four registers of two
SRAMs, and the placer left it at the centre. The second form (``3fd8945``)
gives each SRAM its own half copy and selects the host's half next to that
SRAM, then the pair. Synthesis keeps both forms as written: each SRAM copy
drives only its own pair's gates and each half copy only its own SRAM's
(checked on the synthesized netlist with a one-off query).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change, and the reason for it
     - Result
   * - core_bus_1
     - first form of the pair selects, outline and settings of release 1.2
       (59 rows, 30 um channels)
     - first global route accepted. Busiest strip cut 120 nets against 90
       (``u_ram1`` east), climbs over ``u_ram1`` and ``u_ram2`` 135 and 147
       against 98 and 101
   * - core_bus_2
     - as core_bus_1 with 58 rows and 40 um channels
     - first global route failed (GRT-0232), 407 nets against 269 tracks
       under ``u_ram1``
   * - core_bus_3
     - second form of the pair selects, release 1.2 outline
     - global route accepted. The placer left the west pair's selects
       astride ``u_ram1``'s east edge (median x 1604 to 1615 um), so the
       section carried 64 and 64 read nets plus 96 word nets in part: 132
       nets in the strip against 90, 174 over the SRAM against 194, climb
       over ``u_ram1`` 158 against 98. 1,468 repeaters in the strips
   * - core_bus_4
     - as core_bus_3 with 58 rows and 40 um channels
     - stopped in the clock tree step (ODB-0370): an SRAM tap on a root delay
       buffer's net, which the root delay search then removed. Fixed in the
       clock hook (``1f0e2a2``)
   * - core_bus_5
     - each select gate moved next to the inner SRAM's register of its bit
     - first global route failed (GRT-0116), 479 nets against 318 tracks
       under ``u_ram0`` and ``u_ram1``: every bit's read net then spans a
       whole SRAM width, so all 64 of ``u_ram0``'s cross every cut of the
       pair
   * - core_bus_6
     - output registers held at their SRAM pins during global placement
       (registers of ``u_ram0`` had drifted up to 160 um under ``u_ram1``),
       and Metal2 opened in the channels by a region adjustment
     - first global route failed, 390 nets against 281 tracks under
       ``u_ram1``, where the placer now put the west selects (x 1537 to
       1545 um). The region adjustment closed Metal2 instead of opening it
       (Metal2 resources fell from 38,121 to 32,929) and was dropped
   * - core_bus_7, core_bus_8
     - core_bus_6 with 58 rows; core_bus_6 with a 30 um gap in each pair
     - both failed the first global route (842 against 675 tracks over the
       east half; 423 against 270 under ``u_ram1``)
   * - route probes
     - global route alone on core_bus_6's tree database, five settings
     - all failed. TopMetal1 without its reserve of 0.15 went from 17,012 to
       28,053 gcell tracks and from 875 to 36 congested edges: its 2.28 um
       pitch gives a 7.2 um gcell three tracks, which the reserve rounded to
       two. Metal3 at 0.35 lowered the congestion from 7,362 to 5,063 edges;
       Metal3 at 0.3 in the strips alone raised it
   * - core_bus_9 to core_bus_11
     - second form, no TopMetal1 reserve; with Metal3 at 0.35; with 58 rows
       (four threads)
     - all failed the first global route, the hot spots in the strip under
       ``u_ram1``, where ``u_ram0``'s output registers stood
   * - core_bus_12
     - output registers held at their pins and the pair selects moved beyond
       the inner SRAMs into the centre's rows (``table_selects.tcl``), no
       TopMetal1 reserve, release 1.2 outline
     - global route accepted, setup +0.462 ns, hold +0.108 ns (estimates).
       Busiest strip cut 116 against 90, every climb within TopMetal1's
       capacity (155 against 161 over ``u_ram1``). Detailed route clean, one
       antenna left on ``s_axi_wdata[12]``. South channel 65 nets against 47
   * - core_bus_13
     - core_bus_12 with Metal3 at 0.35
     - first global route accepted, the route after the repairs failed
       (GRT-0232): the south channel, 30 um wide, at up to 201%
   * - core_bus_14
     - core_bus_12 with 58 rows, 40 um channels and the vias of the
       technology LEF (``b5e014d``); the committed settings
     - global route accepted, setup +0.825 ns, hold +0.101 ns. Busiest strip
       cut 119 against 86, climbs within capacity, south channel 76 against
       74. Starting utilization 52.89%
   * - core_bus_15
     - core_bus_14 with Metal3 at 0.35, four threads
     - global route accepted, setup +0.677 ns; busiest strip cut 116 against
       94
   * - core_bus_16
     - core_bus_14 with the selects spread up the band by their bit's place
       along the SRAM, so that the words leave at many heights (four threads)
     - global route accepted, setup +0.790 ns; detailed route at 85
       violations after its second pass, stopped to free the machine for the
       release

The band of 58 rows therefore stays open, and the release keeps 59 rows and
30 um channels (core_bus_12's settings, committed in 49979e7).

Committed settings
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Settings
     - Result
   * - core_route_28
     - 49979e7 at seven threads
     - global route accepted (setup +0.648 ns, hold +0.094 ns, estimated),
       detailed route clean. Extracted with the LEF's via resistance, the
       masks of ``u_ram0`` and ``u_ram3`` missed setup by up to 0.725 ns: the
       masks were held at 0 unless their SRAM was written, which put the
       issue decision on the path, and the repair had left chains of
       ``sg13g2_buf_1`` and ``sg13g2_inv_1`` driving 0.2 pF. The masks follow
       the strobes and the half copies only since fdeabb6
   * - core_route_29
     - 49979e7 at eight threads
     - the same global route figures, detailed route clean
   * - release_5
     - 7761183 at seven threads, clean clone with an empty build
     - global route accepted (setup +0.804 ns, hold +0.109 ns, estimated),
       detailed route clean after its antenna rounds, final report +0.338 ns
       and +0.103 ns with the LEF's vias. ``make strip-usage``: busiest strip
       cut 129 against 90, cut at ``u_ram1``'s east edge 129 in the strip and
       215 over the SRAM, climbs 155 against 161 (``u_ram1``) and 160 against
       165 (``u_ram2``), south channel 83 against 47, 1,347 repeaters in the
       strips
   * - core_route_30
     - 7761183 at eight threads
     - the same global route figures, detailed route clean
   * - core_route_31
     - 41463ac (layout inputs of 7761183) at four threads
     - global route accepted with the same figures, detailed route stopped
       at 32 violations after 50 minutes, when every run on the machine was
       ended
   * - core_route_34
     - core_route_31's saved global route, detailed route again at four
       threads (cc261b7, the same layout inputs)
     - detailed route clean after 54 minutes and its antenna rounds, one
       antenna net (``u_axi.host_strb[0]``) left for the ECO as at eight
       threads; setup +0.804 ns, hold +0.109 ns (estimated)
   * - core_route_32
     - placement density 0.70, four threads
     - first global route accepted, the route after the repairs failed
       (GRT-0232), 814 nets against 701 tracks over the east half
   * - core_route_33
     - placement density 0.80, four threads
     - first global route failed (GRT-0116), 212 nets across the band's edge
       against the channels' 106 tracks
   * - core_route_35
     - placement density 0.70 at seven threads (c3f1a72, the layout inputs
       of release_6)
     - first global route accepted, the route after the repairs failed
       (GRT-0232); the router's warning names up to 236% of the tracks near
       (2174.4, 374.4) um
   * - core_route_36
     - placement density 0.80 at seven threads (c3f1a72)
     - first global route failed (GRT-0116), 4,741 tracks of overflow on 442
       short gcell edges after its extra passes; the router's warning names
       up to 213% near (2174.4, 403.2) um
   * - core_eco_9
     - release_5's ECO with one added buffer on the table write net at
       ``u_ram1`` A_DIN[25] (probe)
     - detailed route clean, setup +0.786 ns, hold +0.103 ns

What was not run
----------------

The neighbouring runs at the two densities failed at four threads and again
at the committed seven, each at the same stage, so the thread count is not
their cause. Their congestion reports put most of the overflow in the
strips under the western SRAMs (about 800 gcell edges, 4,100 to 4,300 tracks
over, horizontal) and the rest in the south channel (about 220 edges,
vertical), the two places that are already over the router's capacity at the
committed density (129 nets against 90 in a strip, 83 against 47 in the
south channel). The plain channels of ``runs/core_plain_channels.rst`` take
the south channel's part away: with them the run at 0.80 routes clean, and
the run at 0.70 passes global route but not detailed route. No run counted the nets just
east of the pair selects, in the centre, where the plan's 251 nets apply.
