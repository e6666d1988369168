Sample and kick budgets from the clk_s pin, parasitics by corner
================================================================

The locked limits of ``bbfb_core`` now count the ``smp_*`` and ``kick_*``
budgets from the ``clk_s`` pin. On route 6 with ECO 1 (commit 888b1ef), timed
that way, the samples missed hold and the kicks missed setup. Flat timing
across the hierarchy also missed hold in shift mode by 1 ps, and both SPEF
files of a level held the same parasitics. This record covers the runs that
closed these: ``lane_rc_1`` with ``core_route_8`` and ``core_eco_2`` (commit
3009690 with the shift constraints of 00a8ea4).

Cause
-----

The functional constraints counted both budgets from the mean clock arrival
(``at_mean_arrival``), which lies 2.4 ns after the ``clk_s`` edge at the slow
corner. The flow's repair therefore saw 2.4 ns more room than the neighbours
have, and left the ports alone. On route 6 the worst paths, timed from the
pin, were these (slow corner).

::

   kick_data[49]   clock 2.432, register Q 2.799, rebuffer2549 (sg13g2_buf_1,
                   0.175 pF, 1.10 ns slew) 3.699, output468 (sg13g2_buf_1) 4.344,
                   pin 4.348; required 4.283; slack -0.065
   smp_data[7]     input 0.100, input418 (sg13g2_buf_1) 0.263, and2 0.396 at
                   u_scheduler.sample_q[7]/D; clock 2.412, required 2.239;
                   slack -1.842

The flow extracted once with the kit's nominal rules and copied the result to
both corners, so the slow corner's wires were read too fast and the fast
corner's too slow.

Fix
---

* The functional constraints give the sample and kick budgets as plain
  budgets on CLK_S, counted from the pin, and the project's own pin-timing
  script is retired, since sign-off now times them. Nothing else changed in
  the flow for the ports: the repair after the clock tree put a chain of
  delay cells on each sample input (five ``sg13g2_dlygate4sd3_1`` and one
  ``sg13g2_dlygate4sd1_1`` on ``smp_data[7]``, 3.2 ns at the slow corner), and
  upsized each kick register to drive one ``sg13g2_buf_8`` beside its pin.
* ``flow/common/rc_corners.py`` derives corner factors from the kit's
  minimum, nominal and maximum extraction rules: resistance x1.193 and
  capacitance x1.092 for the slow corner, x0.807 and x0.910 for the fast one.
  The clock tree, global route, ECO and stage reports set these per corner,
  and each corner's SPEF scales the nominal extraction.
* The shift-mode constraints count the host budgets from ``cfg_clk``, as the
  functional ones do (see the next section).
* The port registers no longer need a ``[[timing.offset]]`` entry. Sign-off's
  clock check passes without it (trial run of the clocks, slack, sdc,
  constrained and exceptions checks on ``core_eco_2``).

Flat hold in shift mode
-----------------------

With the corner parasitics, flat timing in shift mode read hold -0.370 ns
(slow) and -0.105 ns (fast), and the top's own sign-off -0.105 ns (slow), on
the same path.

::

   s_axi_bready -> input326 -> _19775_ (o21ai) -> u_axi.s_axi_bvalid/D
   launch: mean TCK arrival (u_lane0/tap_coefficient[11]/CLK) 4.108 + 0.100
   capture: u_axi.s_axi_bvalid/CLK 4.967, behind the CLK_CFG gate
   slack -0.370

In shift mode the host inputs counted from the mean TCK arrival, but their
registers sit on the CLK_CFG branch behind the gate, 0.86 ns later than the
mean. Flat, the mean also takes in the lanes' registers, which is why flat
timing read this path worse than the top alone. The gate passes TCK to
``cfg_clk`` in shift mode, so the host budgets now count from that forwarded
clock at its own port, as in functional mode. The path is then timed against
the branch that clocks it.

The same run showed that the ``tck`` input reaches the scan clock mux through
an ``sg13g2_buf_1`` and an ``sg13g2_buf_2`` over 2.2 mm (1.7 ns at the slow
corner), because ``tck`` is plain data in functional mode, where the flow
repairs. This costs nothing in shift mode at 25 MHz and is left as it is.

Results
-------

Timed by the router on the ECO products with the corner SPEF, from the
``clk_s`` pin:

.. list-table::
   :header-rows: 1

   * - Port timing
     - Route 6, slow / fast
     - Route 8, slow / fast
   * - kick setup
     - -0.068 / +2.465 ns
     - +0.659 / +2.804 ns
   * - kick hold
     - +2.724 / +1.119 ns
     - +2.800 / +1.097 ns
   * - sample setup
     - +5.009 / +4.942 ns
     - +1.756 / +3.636 ns
   * - sample hold
     - -1.842 / -0.764 ns
     - +0.958 / +0.461 ns

Flat timing (``make flat-timing``), worst slack of the block:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Route 6, one SPEF
     - Route 8, corner SPEF
     - Route 8, host from ``cfg_clk``
   * - func slow, setup / hold
     - +0.350 / n.r.
     - +0.456 / +0.180 ns
     - unchanged
   * - func fast, setup / hold
     - n.r. / +0.092
     - +2.783 / +0.066 ns
     - unchanged
   * - shift slow, setup / hold
     - +3.110 / -0.001 ns
     - +2.401 / -0.370 ns
     - +2.401 / +0.299 ns
   * - shift fast, setup / hold
     - n.r.
     - +3.437 / -0.105 ns
     - +3.437 / +0.081 ns

n.r. marks a figure that the route 6 record does not give. The hold buffers
of the top grew from 40 cells (0.14% of the cell area) to 289 cells (1.72%),
almost all on the sample inputs. The port registers stand at 2.617 ns (slow)
and 1.036 ns (fast) against a plan of 2.50 and 1.10 ns.

The whole sign-off of the top on ``core_eco_2`` with the old shift
constraints failed only on shift-mode hold (the path above) and on the record
of the wire length, which grew by 2.2% with the repair. The lane's whole
sign-off on ``lane_rc_1`` passed (setup +1.318 ns, hold +0.114 ns).
