Top layout in the outline fixed at RTL freeze
=============================================

The outline of ``bbfb_core`` was fixed at RTL freeze at 4450.00 x 1096.20 um:
two 2200 um lanes and a 50 um channel wide, two 438.48 um lanes and a band of
58 rows tall (the plan, "Measured outline at RTL freeze"). Release 1.2 left it
for 30 um channels and a band of 59 rows (4430.00 x 1099.98 um), which is
3.78 um taller than the slot reserved for the block, and moved the sample and
kick pins with the channel centre. The runs below lay the top out again in
the frozen outline, with the frozen pins, at seven threads. core_frozen_1 ran
on release 1.4's RTL and the others on this release's. Each was judged at its
first global route.

The frozen outline itself is sound as a floorplan. ``make check-floorplan-core``
passes it, with the pins of release 1.1 (``clk_s`` at x = 2225.28 um, the
kicks from 2204.64 to 2244.96 um, the host pins from y = 451.92 to
645.12 um) and a starting utilization of 50.15% (allowed 49.91% to 54.09%).
Its band leaves seven rows (26.46 um) under each fill-table SRAM, one fewer
than release 1.2's band.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change, and the reason for it
     - Result
   * - core_frozen_1
     - The committed settings of release 1.4, with the frozen outline and
       seven strip rows, the flow driven at 130 MHz
     - First global route failed (GRT-0116). Congestion total 7,490 (Metal3
       5,549, Metal5 1,678). 410 nets must cross the edge of the strip under
       the west half of ``u_ram1`` (x = 813.6 to 1411.2 um), where the router
       counts 296 tracks. Tightest gcell at 202% (x = 1036.8 um, y = 460.8 um)
   * - core_frozen_2
     - The flow driven at 120 MHz, as the layouts of releases 1.1 to 1.3
       were, so that fewer repeaters stand in the strips
     - First global route failed. Congestion total 6,447, tightest gcell at
       174% under ``u_ram0`` (x = 532.8 um). Stopped in the repair loop of
       the global route step at an overflow of about 520
   * - core_frozen_3
     - core_frozen_2 with the router's reserve on Metal3 lowered from 0.5 to
       0.35, since Metal3 and Metal5 are the strips' only horizontal layers
     - First global route failed. Congestion total 4,045, tightest gcell at
       169% under ``u_ram1`` (x = 993.6 um). Let through with the congestion
       allowance, its repairs left 16 gcell edges over their tracks, and the
       detailed route ended its first call at 70 violations, mostly Metal5
       over ``u_ram1``. The further calls stayed between 48 and 120, and the
       run was stopped at 49 in the third
   * - core_frozen_4
     - core_frozen_3 with the flow driven at 130 MHz again, as the release's
       two grades need
     - First global route failed. Congestion total 4,496, tightest gcell at
       155% under ``u_ram0`` (x = 676.8 um). Stopped

What fills the strips
---------------------

After the clock tree of core_frozen_1 the strips under the west pair held
9,892 um2 of the fill table's own cells (output registers and the logic of
each SRAM's inputs), 8,529 um2 of repeaters and tree buffers, and 2,099 um2
of the AXI slave, whose other cells stood at the west end (3,369 um2) and in
the centre (4,953 um2). The nets that cross the strip under ``u_ram1`` are
mostly the fill table's: ``u_ram0``'s 64-bit output registers run to the west
pair's select beside ``u_ram1``'s east edge, its 32-bit host half word with
them, and the shared write bus (32 data bits, four strobes, the halves, nine
address bits and the enables) runs from the centre to both SRAMs. Under an
SRAM a net has Metal3 and Metal5 in the strip and TopMetal1 to climb over the
SRAM, so a strip of seven rows carries about one eighth less than release
1.2's eight. Release 1.2 and 1.3 already found the band of 58 rows marginal
with these buses (``runs/core_channels.rst``, ``runs/core_buses.rst``).

Result
------

The band of 58 rows does not route with the fill table's buses as they stand,
so the layout of this release keeps release 1.2's outline, and the frozen
outline stays a miss. The floorplan check holds the outline and the pins to
``flow/bbfb_core/frozen.txt`` and fails on the release layout, and
``signoff/pending`` lists it. The cause lies in the fill table's
architecture: write data and masks registered at each SRAM pair, or a read
path that does not carry ``u_ram0``'s word along ``u_ram1``, would take most
of these nets out of the strips. Neither was tried here.

What was not checked
--------------------

Only core_frozen_3 reached detailed routing, with the flow at 120 MHz, which
the 130 MHz grade would not have been checked against. Each run ran once at
seven threads.
