Configuration reset through clear pins
======================================

A register cleared through its clear pin by a synchronized reset changes its
output one clear-to-output delay after the reset reaches it. Where that output
feeds a register of a running clock that the same reset does not clear, the
change must arrive outside the capture window of that register, and only a
timed path makes sure of it. The timer leaves the arcs through clear pins off
by default, so only recovery and removal at the clear pins were timed.

Where it occurred
-----------------

* In the lane, the coefficient, gain and shift registers and the read data
  (``rtl/bbfb_lane_config.sv``) took ``cfg_rst_n`` on their clear pins. Their
  outputs feed ``tap_coefficient``, ``tap_gain``, ``shift_stage`` and the
  rounding term into ``partial[0]``, which load every cycle and take no reset.
* At the top, ``harmonic`` and its write strobe (CLK_CFG registers on clear
  pins, as every CLK_CFG register must be, since CLK_CFG stops while both
  resets are asserted) fed the slot counter's ``settle_q``, ``locked`` and the
  fill check's ``abort_q`` without a register that the configuration reset
  clears.

Before
------

The lane of release 1.4's RTL (commit 91d91c0, its routed netlist and
extraction), timed at 7.692 ns with the clear arcs turned on, has paths
through the clear pins that fail. A probe with OpenSTA 3.1.0 read the lane's
netlist, SDC and SPEF of each corner and reported them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst path through a clear pin
     - Slack (ns)
   * - slow
     - ``cfg_rst_n`` through the clear of ``u_config.shift[3]`` to
       ``u_gain.partial[34]``
     - -3.938
   * - fast
     - ``cfg_rst_n`` through the clear of ``u_config.cfg_rdata[0]`` to the
       ``cfg_rdata[0]`` output
     - -1.693 (setup)

The recovery checks at the same clear pins passed with 1.059 ns (slow) and
3.088 ns (fast), which is all that the flow and sign-off had timed.

Fix
---

The lane registers ``cfg_rst_n`` once (``config_reset_q``), and the
configuration registers take that register as a synchronous clear, their
clock gates opened while it is set. The write strobe drops a write offered
while ``cfg_rst_n`` is low. The lane then has no register on a clear pin
driven by a reset, and its configuration is cleared at edge F+3 of the
interface's counting, one edge after the registers with a synchronous clear
at the top. At the top every CLK_S register that reads ``harmonic``, its
strobe or the programmed flag takes the synchronized configuration reset as
a synchronous clear (``rtl/bbfb_slot_counter.sv``). The other CLK_S readers
of CLK_CFG registers (the host bridge and the reorder buffer's latency
copies) already did.

The project's flat timing (``scripts/flat_timing.tcl``) now times the paths
through every clear and preset pin, with the timer's clear arcs on, and sorts
their endpoints. An endpoint that the reset at the path's start also reaches
with the clear arcs off, on a clear pin or through its data, is held by that
reset while its inputs settle. The AXI outputs count as held too, because
``rst_cfg_n`` is the AXI port's interface reset and resets the host's master
(the interface, "Clocks and resets"), and so do the ``scan_out`` ports, which
are read only in shift mode, where the resets are held inactive. Every other
endpoint is a register or port that the reset does not clear, and its worst
setup and hold slack are figures of the script, each at least 0. The router's
timer has no switch for the clear arcs, so OpenROAD runs the script
(``tools/README.rst``).

After
-----

The probe on the new lane (its routed netlist of run lane_reset_1) finds
2,022 clear and preset pins, every one tied inactive, and no path through
any of them at either corner.

The flat timing at 130 MHz in the functional mode at the slow corner, on the
routed top of core_reset_1 (before its ECO) with the new lanes, reached 843
endpoints through a clear pin: 800 registers that the configuration reset
clears itself, 41 AXI outputs and two ``scan_out`` ports, and no register that
it does not clear and no other port. The same top with release 1.4's lane netlist and extraction in place of
the new lane's, a bad input kept for the purpose, fails the figure:

::

   flat: worst setup slack through a clear pin to a register that the reset does not clear (ns)     -3.726  at least 0.0   FAIL
   flat:   from u_clocks.u_rst_cfg_sync.stage2_n$_DFF_P_/Q
   flat:   to   u_lane0/u_gain.partial[34]$_DFF_P_/D

with 1,044 such registers, all in the lanes. The release run's flat timing
gives the figures of the released layout (``runs/release.rst``).
