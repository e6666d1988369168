Top ground in the centre channel
================================

The first physical sign-off run of the top (route 2) failed the static IR
check on the ground net, with the limit of 1.5% per rail that the top takes
of the specification's 3%::

    fail drop/VSS: 1.5993 % (at most 1.5), 19.2 mV at clkbuf_0_clk_s (2211.82, 14.833)

Cause
-----

The worst point is the clock root buffer at the south end of the centre
channel, 15 um above the die edge. The top's TopMetal1 columns keep the 75 um
pitch that lands on the lanes' straps, so the channel (x = 2200 to 2250 um)
holds the power column at 2225 um, while the ground columns beside it stand
at 2187.5 and 2262.5 um over the lanes, where the top has no rows. The
channel's ground rails reached a supply pin only through the Metal4 strap of
the channel, 1.2 um wide and 440 um long from the band. Elsewhere the ground
drop stayed under 1.3 mV.

Fix
---

The channel gets a TopMetal1 ground column of its own, 2.2 um wide at
x = 2205 um (``TOP_CHANNEL_GROUND_X`` = 5 um from the west lane), beside the
power column. The core grid lays it with vias down to every ground rail of
the channel and of the band, and ``pdn_columns.tcl`` runs it over the whole
height as a supply pin, like the pitch's columns. The columns on the lanes'
straps are unchanged, so the grid still lands on every lane orientation.

Results
-------

.. list-table:: Static IR drop, sign-off (typical corner, sustained workload)
   :header-rows: 1

   * - Figure
     - Route 2
     - Routes 5 and 6
   * - VSS, worst
     - 19.2 mV (1.60%) at (2211.8, 14.8) um
     - 0.93 mV (0.08%) in the band at x = 1796 um
   * - VSS, worst in the channel
     - 19.2 mV
     - 0.77 mV
   * - VDD, worst
     - 6.6 mV (0.55%) at the west end of the band
     - 7.6 mV (0.63%) at the west end of the band
   * - VSS supply pin shapes on TopMetal1
     - 119
     - 121

From the sign-off run on route 6::

    Percentage drop  : 0.08 %
    Percentage drop  : 0.63 %
    PASS  ir           2 of 2 items passed, 216 s

The lanes' power counts with the figure of their own run, so these drops are
estimates for the lanes' share. The sign-off run on route 5 also found no DRC
violation with the new column (drc, 3 of 4 items, the fourth being the
pending row then). The power column's worst point lies at the
host port's registers at the west end, far from the channel.
