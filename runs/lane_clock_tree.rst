Lane clock tree and history SRAM offsets
========================================

Cause
-----

The skew schedule clocks the A_CLK and B_CLK pins of the three history SRAMs
0.60 ns (slow) and 0.25 ns (fast) ahead of the mean register arrival. The
tree builder ignores pin latencies and would balance the SRAMs with the
registers, so the offsets have to be built by hand.

Fix
---

The clock tree hooks take the six SRAM clock pins off the clock before the
tree is built, build the tree on the 2,021 registers (leaves of 8 at most, a
skew bound of 0.15 ns), and then give each SRAM a clock buffer of its own. Its
input joins the upright tree net, and its size comes from four buffer sizes,
whose arrival measured with the buffer in place comes nearest the plan at both
corners. An SRAM that one stage cannot bring within 80 ps gets a repeater
halfway along its wire (``flow/common/clock.tcl``). The port budgets are then
read again from the built tree, and timing is repaired.

The first run tuned the taps on the placement estimate only. At the tree they
sat within 70 ps of plan, but the routed clock wires took other layers, and
the extracted offsets missed by up to 203 ps. The global route hook now tunes
the taps again on the global routes, rerouting each trial incrementally, and
repairs hold afterwards.

Results
-------

Offsets from the mean register arrival, read from the final database with
extracted parasitics, one corner per session (``clock_offsets_slow.rpt`` and
``clock_offsets_fast.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Plan slow / fast
     - Tuned at the tree
     - Tuned at global route
   * - ``u_hist0``
     - -0.60 / -0.25
     - -0.497 / -0.248
     - -0.581 / -0.285
   * - ``u_hist1``
     - -0.60 / -0.25
     - -0.803 / -0.362
     - -0.537 / -0.263
   * - ``u_hist2``
     - -0.60 / -0.25
     - -0.673 / -0.291
     - -0.610 / -0.280

Every offset now lands within 63 ps of plan. A_CLK and B_CLK of each SRAM
agree within 1 ps.

.. list-table:: Tree on the final database
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean register arrival from ``clk``
     - 1.086 ns
     - 0.499 ns
   * - Latest register arrival, derated
     - 1.247 ns
     - 0.582 ns
   * - Register arrival spread
     - 0.104 ns
     - 0.046 ns
   * - Setup slack / hold slack (func)
     - +1.038 / +0.197 ns
     - +2.374 / +0.089 ns

From ``build/bbfb_lane/clock_offsets_slow.rpt``::

    history_ram      u_hist0.u_macro/A_CLK         slow -0.581 (plan -0.60, off by 0.019)
    history_ram      u_hist1.u_macro/A_CLK         slow -0.537 (plan -0.60, off by 0.063)
    history_ram      u_hist2.u_macro/A_CLK         slow -0.610 (plan -0.60, off by -0.010)

Open points
-----------

The tree step takes about two minutes, most of it in the tap trials. The mean
that the hooks use counts the SRAM clock pins with the registers, which moves
it by under 2 ps against sign-off's mean of registers alone.
