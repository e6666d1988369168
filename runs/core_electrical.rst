Top electrical check
====================

The first physical sign-off run of the top (route 2) failed the electrical
check on two counts that the lane had shown before it (see the lane's
electrical record)::

    fail slew/func/slow_1p08V_125C: 44 pins over; worst u_table.u_ram2.u_macro/A_BIST_DIN[0] 2.89 ns (at most 0.5952)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]

Cause and fix
-------------

Synthesis shares one tie cell among eight tied pins behind a buffer, grouped
by name, so a group of the fill-table SRAMs' BIST inputs ran along a whole
784 um SRAM edge behind a buffer held against repair. The top's placement
hook now calls ``ties_regroup 8 30.0`` after stitching, as the lane's does,
so that each cluster of tied pins within 30 um gets a tie cell beside it. The
scan stitching joins ``scan_out`` straight to the slices' last flops, so the
hook then puts a ``sg13g2_buf_1`` behind each scan port that meets logic
(``scan_buffer_ports``). The ``scan_in`` ports now feed the lanes in the RTL
and get the flow's own port buffers.

Route 5 showed a third cause. The timing repair in the global-route hook runs
after the stock flow's design repair, and left a few ``sg13g2_buf_1`` and
small gates driving 0.8 to 1.5 mm of wire (``rebuffer1009`` at x = 2140 um
driving eight inverters at x = 3704 um). The hook now repairs slew and
capacitance once more after its timing repair, with a margin of 10%. A margin
of 30% (route 7) cut the misses to three pins but pushed the table SRAM
inputs past their setup (-0.068 ns at ``u_table.u_ram3.u_macro/A_BM[23]``),
so route 6, with 10%, is the one kept.

Results
-------

.. list-table:: Electrical check of sign-off at the slow corner (func and shift alike)
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 5
     - Route 6 (kept)
     - Route 7 (30% margin)
   * - Pins over the slew limit
     - 44, all tied SRAM inputs
     - 13, worst ``rebuffer1062/A`` 2.878 ns (limit 2.507)
     - 11, worst ``rebuffer2864/A`` 2.573 ns (limit 2.507)
     - 2, worst ``rebuffer2994/A`` 2.527 ns
   * - Tied SRAM pins over
     - 44
     - 0
     - 1, ``u_table.u_ram2.u_macro/A_DIN[37]`` 0.644 ns (limit 0.595), a data pin
     - 0
   * - Pins over the capacitance limit
     - 0
     - 1, ``chain0_lockup1/Q`` 319 fF (limit 300)
     - 0
     - 1, ``rebuffer2813/Y`` 301 fF
   * - Scan ports without a buffer
     - 1
     - 0
     - 0
     - 0
   * - Setup slack, func slow (ns)
     - +0.751
     - +0.168
     - +0.183
     - -0.068

From the placement log of route 5::

    scan: buffered 8 scan ports
    ties: 2282 tied pins in 430 clusters of at most 8 within 30 um, each pin at most 39.4 um from its cluster's centre
    ties: removed 580 group buffers and tie cells that drove nothing

What is left
------------

The remaining slew misses of route 6 are a few long nets at 0.3% to 2.6% over
the library's default limit, which the global route's estimate reads under
it, and one write-data pin of ``u_ram2``. They stay on the pending list with
their figure. Repair against extracted wires (an ECO round on the routed
database) was not tried in this session.
