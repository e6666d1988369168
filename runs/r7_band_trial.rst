Band global-route trial (review finding R7)
===========================================

The design review asked for a global-route trial of the band before the
outline is frozen, because the strip of logic under the four fill-table SRAMs
carries every east-west net of the top. This run placed and globally routed
the top with the planned floorplan and the real bus widths.

Setup
-----

The top RTL was not yet synthesized, so the run used a placeholder netlist with
the top's exact ports, four lane black boxes and the four fill-table SRAMs
under ``u_table.u_ram0`` to ``u_ram3``. Its logic has the real bus structure:
AXI registers at the west edge and one host bus along the band, one table write
bus with byte strobes expanded into bit masks at each SRAM, 64 read registers
at each SRAM, a scheduler with a four-entry skid buffer, a 4x4 crossbar of
31-bit buckets to the lane pins at the centre, four 21-bit returns into a
16-group reorder buffer, and the kick registers. It came to 9,760 cells and
0.165 mm2 of standard cells. Note that its read path differs from the plan in
one respect: each SRAM's 64 read registers run to a mux at the centre, where
the plan has one shared read bus.

The lanes were a LEF abstract of 2200 x 440 um with 100 Metal2 pins at the east
end of the south edge and TopMetal1 straps on the lane grid's columns. The band
was sized from the plan's estimate of 0.24 mm2 of top cells, not from the
placeholder, so that the trial tests the band of the plan.

.. list-table:: Floorplan of the trial
   :header-rows: 1

   * - Item
     - Value
   * - Die and core
     - 4450.00 x 1112.84 um (4.00:1)
   * - Channels between lanes
     - 50 um, x = 2200 to 2250 um
   * - Band
     - 61 rows, 230.58 um, y = 442.26 to 672.84 um
   * - Pin strip under the SRAMs
     - 10 rows, 37.80 um
   * - Fill-table SRAMs (R0)
     - x = 150.00, 934.48, 2781.04 and 3565.52 um, y = 480.06 um
   * - Band centre
     - 1062 um wide, x = 1718.96 to 2781.04 um
   * - Utilization at 0.24 mm2
     - 50.0% (target 52%, the band rounds up to whole rows)

Global routing used the flow's layer adjustments (Metal2 65%, Metal3 50%,
Metal4, Metal5 and TopMetal1 15%), signals from Metal2 to TopMetal1, and
skipped the timing repair at that stage.

Results
-------

.. list-table:: Overflow per layer after global routing
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow (tracks)
   * - Metal2
     - 39.2%
     - 361
   * - Metal3
     - 56.9%
     - 144
   * - Metal4
     - 26.6%
     - 128
   * - Metal5
     - 31.8%
     - 36
   * - TopMetal1
     - 3.6%
     - 135
   * - Total
     - 30.3%
     - 804 on 540 gcell edges

The router reported "540 gcell edges exceed the adjusted capacity by 804
tracks; all have free tracks", so every overflow lies inside the capacity that
the adjustments hold back, and no edge is short of physical tracks. The
tightest area is the mouth of the north channel, (2232.0, 676.8) to
(2260.8, 705.6) um, at 112% of what detailed routing can fill.

.. list-table:: Overflow by region
   :header-rows: 1

   * - Region
     - Overflowed edges
     - Overflow (tracks)
   * - North channel (kicks and lane pins)
     - 138
     - 502
   * - Strip under fill 2
     - 200
     - 240
   * - Band centre
     - 26
     - 49
   * - Strip under fill 0 and fill 1
     - 12
     - 12
   * - South channel
     - 1
     - 1

.. image:: r7_band_congestion.png
   :alt: Overflowed gcells of the band trial

The picture shows the lanes in blue, the SRAMs in grey and the overflowed
gcells from orange to red. Under fill 2 the overflow is horizontal on Metal3
in the pin strip, where fill 3's and fill 2's 128 read registers run west to
the centre beside the write bus, and vertical at the SRAM pins. Metal5 over the
SRAMs is used to only 32%.

Decision
--------

The band height of the plan holds. A band of 61 rows leaves ten rows under the
SRAMs, and the strip under fill 0 and fill 1, which carries the same host and
write buses, shows almost no overflow. The overflow under fill 2 comes from the
per-SRAM read paths of the placeholder, so the shared read bus of the plan is
required: each SRAM drives the read bus in turn, and only 64 read nets pass
under any SRAM. The two pairs of Metal5 straps over each SRAM (3 um wide, at
16.5 and 111.5 um) leave Metal5 above the SRAMs almost free, and the trial
shows no need to thin them further. The channel overflow is a pin-spacing
problem, not a width problem: the 57 kick pins were packed into 27 um of the
50 um channel on alternate Metal2 and Metal4 tracks. Spreading them over the
whole channel is the next change, and the trial is to be repeated on the
synthesized top netlist before the outline is frozen.

What was not checked
--------------------

Timing was not judged (the placeholder has no lane timing views), and no
detailed routing was run. The lane abstract was a stand-in with the plan's
size, so the channel and pin figures must be checked again with the hardened
lane's abstract.
