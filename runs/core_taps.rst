Top table SRAM taps and port register insertion
===============================================

Route 2 missed one entry of the skew schedule: ``u_table.u_ram3`` stood
-0.402 ns from the mean at the slow corner with extracted wires, against a
plan of -0.60 ns within 0.15 ns. On the global routes it had read -0.603 ns.

Cause
-----

The tap buffer stands beside its tree net's driver and drives the wire to
the SRAM's ``A_CLK`` pin. The tuning kept whichever tree net and buffer size
came nearest the plan, and for ``u_ram3`` that was a net at the strip's
centre with a ``sg13g2_buf_4``: 1.76 mm of minimum-width wire (0.348 pF and
about 1.1 kOhm once extracted) behind the smallest buffer. The detailed
router took that wire through the Metal5 over the strip in short jogs, and a
delay that depends that much on the wire's resistance came out 0.2 ns later
than the global route foresaw. The other three taps, with shorter wires, came
within 0.03 ns of their global-route figures.

A second cause showed once the taps were fixed. The global route read the
tree 0.085 ns (slow) and 0.05 ns (fast) later than the extracted wires, and
the root delay, chosen on plan, left the earliest port register at 2.305 ns
(slow) against 2.50 ns within 0.15 ns.

Fix
---

The top's hook replaces the shared choice of a tap (``clock_best_tap`` in
``flow/bbfb_core/clock.tcl``). Of the taps that land within 0.05 ns of the
plan at both corners, it keeps the one with the shortest wire, with the
strongest buffer on it, and falls back to the nearest tap only when none
lands so close. The global-route hook now sets the root delay before it
tunes the taps, since a change of the count had moved tuned taps by up to
0.11 ns, and aims the root delay 0.085 ns (slow) and 0.05 ns (fast) above
plan, the lead of the estimate measured on route 5.

Results
-------

.. list-table:: Clock targets with extracted wires (``make clock-targets-core``)
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 5 (tap choice)
     - Route 6 (root delay aimed, kept)
   * - Longest tap wire
     - 1,760 um (``u_ram3``, ``sg13g2_buf_4``)
     - 599 um
     - 599 um
   * - Table SRAM offset furthest from plan, slow / fast (ns)
     - -0.402 / -0.121
     - -0.663 / -0.279
     - -0.681 / -0.292
   * - Port register insertion furthest from plan, slow / fast (ns)
     - 2.358 / 1.003
     - 2.305 / 0.983
     - 2.401 / 1.024
   * - Root delay buffers
     - 1
     - 3
     - 4
   * - Skew outside the schedule, slow / fast (ns)
     - 0.290 / 0.125
     - 0.244 / 0.100
     - 0.228 / 0.096
   * - Hold buffers
     - 96 cells, 0.33%
     - 42 cells, 0.15%
     - 40 cells, 0.14%

From the global-route log of route 6::

    clock: kept 4 root delay buffers, port registers 2.482 to 2.636 ns slow, 1.073 to 1.163 ns fast (late edges)
    clock: round 2, u_table.u_ram2.u_macro taps clknet_5_4_0__00415_ by sg13g2_buf_16, offset -0.606 ns slow (plan -0.60), -0.236 ns fast (plan -0.25)
    clock: round 2, u_table.u_ram3.u_macro taps clknet_5_5_0__00415_ by sg13g2_buf_8, offset -0.585 ns slow (plan -0.60), -0.244 ns fast (plan -0.25)

And from the clock targets of route 6::

    clock: table_ram offset (ns)                            -0.681  -0.60 +- 0.15    PASS
    clock: port_registers insertion (ns)                     2.401  2.50 +- 0.15     PASS
    clock: every figure PASS

The tuning runs on estimates, so the achieved offsets follow the routed
wires only as closely as the global route foresees them. The bias of the root
delay rests on one run and is worth measuring again when the tree changes.
