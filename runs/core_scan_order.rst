Top scan order
==============

The RTL now wires each lane's scan inputs to the top's scan inputs: lane n
takes ``scan_in[2n]`` and ``scan_in[2n+1]``. The stitching of route 2 still
ran each top chain through a slice of the top's flops first and then
rewired the lane's ``scan_in`` pin to the slice's lockup latch, so the
equivalence and RTL checks of sign-off found eight macro inputs that differ
from the RTL.

Cause
-----

The stitching procedure took the lane's scan input as a free end of the
chain. Once the RTL connects that pin to a port, moving it changes the
netlist's function in functional mode as the checkers see it.

Fix
---

The stitching in ``flow/bbfb_core/scan_chains.tcl`` now leaves every lane
``scan_in`` pin on its port net and checks that ``scan_in[c]`` reaches lane
``c div 2`` chain ``c mod 2`` through buffers alone. Each chain then runs
from the lane's ``scan_out`` pin through a lockup latch, clocked by the
lane's ``clk`` net, into a slice of the top's flops, and on to
``scan_out[c]``. No latch is needed at the start, since the chain comes from
the port. The west lanes' chains (0, 1, 4 and 5) take the four west slices
and the east lanes' chains the four east slices, each slice starting at the
end nearest its lane's pins. A slice takes what brings its chain to the mean
length together with its lane chain. The chain report keeps its format: the
lane segment and the lockup latches are member lines.

Results
-------

.. list-table:: Scan checks of the placed top
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 6
   * - Chain order
     - ``scan_in[c]``, slice, latch, lane
     - ``scan_in[c]``, lane, latch, slice
   * - Chain lengths
     - 1,249 to 1,251
     - 1,249 to 1,250
   * - Lockup latches
     - 11
     - 11 (8 after a lane, 3 between CLK_S and CLK_CFG)
   * - Lane scan inputs that differ from the RTL (sign-off equiv and rtl)
     - 8
     - 0

From the placement log, the floorplan check and the shift bench::

    scan: chain 0 has u_lane0 chain 0 of 1010 and 239 top flops
    PASS chain nets: 8 chains traced port to port through the layout's nets
    PASS lockup latches: 8 changes of clock branch between partitions, 0 without a latch
    shift: chain 7 length 1250: 1314 bits compared, 0 wrong
    SHIFT PASS

The sign-off run on route 5 passes equivalence (6 of 7 items, the seventh
being the pending row) and the RTL check, whose two undecided registers
``u_scheduler.drop_count[0]`` and ``[1]`` are decided now that no macro input
differs.
