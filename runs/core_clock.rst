Top clock tree and skew schedule
================================

The top's tree serves its own 1,930 registers and latches, the gate of
CLK_CFG, the four lanes' ``clk`` pins and the four fill-table SRAMs. The skew
schedule asks for three things at the top: the SRAMs' ``A_CLK`` early by 0.60
ns (slow) and 0.25 ns (fast), the sample and kick registers at an insertion of
2.50 ns (slow) and 1.10 ns (fast) from ``clk_s``, and the top's registers
balanced to the lanes' own latency.

What the tree builder does by itself
------------------------------------

The tree builder reads the lanes' ``max_clock_tree_path`` from their timing
views and balances their pins against the top's registers without help. In
every run the lanes' pins came out 1.06 to 1.12 ns (slow) and 0.44 to 0.50 ns
(fast) ahead of the top's mean, against the views' 1.09 to 1.20 ns and 0.49 to
0.52 ns for the slews at the pins.

Its insertion delay did not follow the buffer distance. With the
scan-inserted band of the first floorplan, the same placement gave these
trees:

.. list-table:: Tree builder runs on one placement (slow corner)
   :header-rows: 1

   * - Distance between buffers
     - Mean register arrival (ns)
     - Port registers (ns)
   * - 100 (taken as 151)
     - 2.652
     - 2.646 to 2.679
   * - 180
     - 2.322
     - 2.305 to 2.345
   * - 200
     - 3.217
     - 3.200 to 3.254
   * - 250
     - 2.819
     - 2.788 to 2.838
   * - 500
     - 1.782
     - 1.762 to 1.813

The builder also copied the scan clock mux, so part of the tree hung on a
clone of it (``clone_1_u_clocks_u_scan_mux_u_cell``).

Method
------

The flow builds the shortest tree (buffers 500 um apart, no copies of the mux
or the gate) and then delays the whole tree behind the scan clock mux by a
chain of ``sg13g2_buf_8``. The count is chosen by trying every count in a
range and keeping the one whose port registers lie nearest the plan at both
corners, by their latest edge as the clock targets measure it. The SRAM clock
pins are taken off the tree before it is built and hung on early taps, as the
lane does with its history SRAMs. The taps and the root delay are tuned again
after each repair and on the global routes.

Results
-------

The figures are from the clock targets on the routed database with its
extracted parasitics (latest edges, derates included), for route 1 of
``core_route.rst`` (60-row band, seven root delay buffers kept). Route 2, the
58-row band that is kept, met every entry but one: ``u_table.u_ram3`` stands
-0.402 ns from the mean at the slow corner, 0.048 ns beyond the tolerance,
because its routed tap wire came out longer than its global route.

.. list-table:: Skew schedule entries of the top
   :header-rows: 1

   * - Entry
     - Plan slow / fast (ns)
     - Achieved slow / fast (ns)
   * - Table SRAM early, worst of four
     - -0.60 / -0.25
     - -0.660 / -0.277
   * - Port registers, insertion from ``clk_s``, worst
     - 2.50 / 1.10
     - 2.460 / 1.054

.. list-table:: Tree figures
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Largest insertion delay of a top register (ns)
     - 2.559
     - 1.118
   * - Skew outside the schedule (ns)
     - 0.154
     - 0.091
   * - Lane pins ahead of the top's mean (ns)
     - 1.09 to 1.13
     - 0.46 to 0.48
   * - Hold buffers
     - 70 cells, 0.31% of the cell area
     - same

At the tree step with placement estimates, the first floorplan gave table
offsets of -0.684 and -0.292 ns and port registers at 2.743 ns when the root
delay was tuned by the midpoint of the early and late edges. Tuning by the
latest edge, as the targets measure, brought the port registers to plan.

CLK_CFG with both corners loaded
--------------------------------

The flow's sessions load the slow and fast corners together, where sign-off
times one corner a session. With both loaded, a generated clock can take the
slow corner's latency at the fast one; the flow would then repair hold misses
that sign-off does not see, or miss some that it does. CLK_CFG is generated
from CLK_S by the configuration clock gate, and ``cfg_clk`` from it.

``make corner-mix`` writes the fast corner's hold paths into and out of the
221 registers and latches on CLK_CFG, with their clock paths expanded (100
paths in four path groups), once in a session of the fast corner alone and
once with both corners and each corner's SPEF read with ``-corner``, as the
top's ECO session reads them, and compares the two reports line by line.

On release_9's ECO product (core_eco_22, commit d4bd85b, run corner_mix_1)
the two reports are the same, clock paths included: the worst of the paths
is +0.096 ns (``s_axi_rvalid`` out of its register at the fast corner,
captured by ``cfg_clk``) in both. Reading the slow SPEF once for both corners
(``MIX_SPEF_ONCE=1``, ``make corner-mix-selftest``) makes the comparison
fail, with 4,844 lines different, as it must.

Only the func mode and the CLK_CFG paths were compared; setup at the slow
corner and the shift mode's TCK paths were not.

What was not checked
--------------------

The tree was measured with placement and global-route estimates, not with
extracted parasitics, and against the lane's timing views of its run in
progress.
