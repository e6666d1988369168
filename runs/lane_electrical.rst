Lane electrical check
=====================

The first sign-off run of the routed lane passed slack, routing, DRC, LVS,
antenna, grid, equivalence, crossings and clocks, and failed the electrical
check on two counts. This run fixes both in the placement hook.

Cause
-----

Slew. Synthesis shares one tie cell among a group of eight tied pins behind
one buffer, and the placement hook kept those buffers through placement (see
the record of the lane's tie cells). The groups follow the netlist's names,
not the layout. A group of the history SRAMs' tied inputs (port A write data
and masks, BIST pins) ran along the whole 685 um edge of one SRAM, and one
group mixed pins of ``u_hist2`` with registers 2 mm away. The buffers were
held against repair, so nothing shortened those wires, and 397 SRAM pins saw
up to 1.70 ns of slew at the slow corner against their limit of 0.60 ns. The
limit holds on constant nets too.

Port buffers. The flow buffers its ports before global placement, and the
scan stitching after it joins ``scan_in`` and ``scan_out`` straight to the
chains' first and last flops. ``scan_in[0]`` had a buffer only because a
timing repair had put one there.

Fix
---

After the stitching, the placement hook now takes every tied pin off its
group and gives each cluster of nearby pins of one value a tie cell of its
own, placed at the pins' centre and moved out of the SRAMs' keep-out
(``ties_regroup`` in ``flow/common/ties.tcl``). A cluster holds at most eight
pins within 30 um, and pins of one SRAM only. The group buffers and the old
tie cells are removed. The placement repair then gives every SRAM pin a tie
cell of its own just below the keep-out, and merges a few register clusters.
The top still calls only ``ties_keep_buffers``, which is unchanged.

The hook also puts a ``sg13g2_buf_1`` between each scan port and the logic
behind it (``scan_buffer_ports`` in ``flow/common/scan.tcl``). Repair sizes
these buffers and detailed placement legalizes them. The outline does not
change, because the floorplan still counts the tie cells of the synthesized
groups.

Results
-------

.. list-table:: Sign-off of the routed lane (timing, layout, decks, logic)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pins over the slew limit, slow, typical, fast
     - 397, 193, 82
     - 0, 0, 0
   * - Worst slew at the slow corner
     - 1.703 ns at ``u_hist2.u_macro/A_DIN[31]`` (limit 0.595)
     - 0.342 ns at ``u_hist1.u_macro/A_ADDR[3]`` (limit 0.595)
   * - Scan ports without a buffer
     - 3
     - 0
   * - Tie cells
     - 276 with 274 group buffers
     - 1,053 (768 on SRAM pins, 285 on 1,424 register pins), no group buffer
   * - Setup and hold WNS in the flow's final report (both corners)
     - +1.223 ns, +0.121 ns
     - +1.286 ns, +0.123 ns
   * - Standard cells (fill cells aside)
     - 18,151 cells, 281,241 um2
     - 19,099 cells, 287,737 um2
   * - Utilization of the core less the SRAMs
     - 57.2%
     - 58.5%

Sign-off's own timing of the new layout in mode func gives setup slack of
+1.237 ns at the slow corner and +2.731 ns at the fast one, and hold slack of
+0.292 ns and +0.138 ns. The tie cells add about 5,600 um2 and the removed group buffers free about
2,000 um2. Slack, routing, DRC, LVS, antenna, grid, equivalence, crossings and
clocks pass as before. The clock targets pass at both corners (insertion
1.129 ns slow, SRAM offsets -0.666 ns slow and -0.316 ns fast against -0.60
and -0.25 ns), and so do the floorplan check, the placed design check and the
equivalence of the placed netlist with the RTL.

From the placement log and the sign-off reports::

    scan: buffered 4 scan ports
    ties: 2192 tied pins in 463 clusters of at most 8 within 30 um, each pin at most 32.8 um from its cluster's centre
    ties: removed 550 group buffers and tie cells that drove nothing
    u_hist1.u_macro/A_ADDR[3]               0.595200    0.341500    0.253700 (MET)
    PASS  electrical   19 of 20 items passed

The one electrical item that failed was the pending row, which is now removed.

Not checked
-----------

The placement repair splits each SRAM cluster down to one pin, so the 138
SRAM tie cells of the regroup become 768. A cluster kept whole would save
about 4,600 um2, but the repair's reason (noise on a weak constant net into a
macro) is not judged by sign-off, and no run kept them. The gate-level
simulation stays on the pending list, and the top has not taken the new views
yet.
