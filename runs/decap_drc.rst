Decap cells against the kit's deck
==================================

Both levels fill their rows with fill cells alone, because decap cells were
said to break the kit's rule M1.b. This run tests that on a small routed case
before the top is allowed decap cells. In this case no decap cell breaks any
rule of the deck, whether it is placed after detailed routing or before it.

Case
----

The case is built by ``make BUILD=/var/cache/bbfb-decap decap-drc`` from
``tests/cases/decap``. Its netlist is mapped to kit cells by hand: four copies
of a small lane (a 16-bit pattern register, a 9-bit address counter, an 8-bit
capture register with a parity and a flag register) around one table SRAM
(``RM_IHPSG13_1P_512x64_c2_bm_bist``), 489 logic cells after the clock tree and
repair. The die is 995.52 x 249.48 um. A band of 56 rows, 168 um long, ends
2.4 um west of the SRAM, and four rows of 955 um run under it, one row below
its bottom edge. These are the nearest sites that the row cutting leaves
beside the SRAM, and the top keeps no halo either. The stock flow runs on the
router with three threads, from the netlist to the GDS merge, once for each
variant. The SRAM's supply pins are left unconnected, because the stock grid
does not reach them.

.. list-table::
   :header-rows: 1

   * - Variant
     - Decap cells placed
     - Fill cells
   * - fill
     - none
     - fill_1 to fill_8 after detailed routing, as both levels do now
   * - after
     - kit platform list (fill_1, fill_2, decap_4, decap_8) after detailed routing
     - in the same step
   * - after4
     - fill_1, fill_2 and decap_4 after detailed routing
     - in the same step
   * - before
     - kit platform list by the placer in the hook ahead of detailed routing, then
       global_connect
     - fill_1 to fill_8 after detailed routing, which found no gap left
   * - before4
     - fill_1, fill_2 and decap_4 in that hook
     - as for before

The decap list keeps fill_1 and fill_2 in the hook, since the placer stops
with DPL-0002 on any gap that no listed cell fits. The placer takes the widest
cell first, so decap_8 fills nearly every gap of the kit platform list, and the
variants with decap_4 alone put that cell into every position too. The count
script checks that each decap cell of a variant stands in every position of
the probe:

.. list-table::
   :header-rows: 1

   * - Variants
     - Cell
     - Placed
     - Abutting a decap
     - Abutting logic
     - At a row end
     - Within 4 um of the SRAM
   * - after, before
     - sg13g2_decap_8
     - 2,799
     - 5,316
     - 129
     - 88
     - 160
   * - after, before
     - sg13g2_decap_4
     - 86
     - 44
     - 79
     - 4
     - 23
   * - after4, before4
     - sg13g2_decap_4
     - 4,959
     - 9,508
     - 204
     - 61
     - 273

A cell abutting a decap on both sides counts twice.

Deck
----

Sign-off's drc check runs the kit's main deck without the extra rules when
``[decks] extra_rules = false`` (the top's setting), and without density
unless ``[decks] density`` is set. The same deck was run on each streamed GDS
(``6_final.gds``) with the kit's runner::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=6_final.gds --topcell=decap_case --run_dir=DIR --mp=3 \
      --disable_extra_rules --no_density

This runs every table of ``ihp-sg13g2.drc`` (590 rules, with the off-grid,
angle and recommended rules) in the runner's default deep mode, in 93 to
110 s for each variant with KLayout 0.30.8. Sign-off runs the same deck in
flat mode for most tables and treats the kit's SRAM as a black box. Deep mode
reports a marker in the cell where it lies, so the count script sets aside the
markers inside the SRAM's own cell and charges every other marker to the cells
within 0.05 um of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule
     - Markers counted
     - Cells involved
   * - fill
     - none
     - 0
     -
   * - after
     - none
     - 0
     -
   * - after4
     - none
     - 0
     -
   * - before
     - none
     - 0
     -
   * - before4
     - none
     - 0
     -

Every variant also gives 1,024 markers of ``metal1_pin_Offgrid`` inside the
SRAM's own cell, at its pin row near y = 34.2 um of its frame. Those are the
kit macro's, the same in all five variants, and are not counted. The router
ended each variant with no violation of its own. From the run's log::

    decap probe: after: 590 rules ran, 1024 markers, top cell decap_case
    decap probe: after: metal1_pin_Offgrid 1024 inside the kit's SRAM, not counted
    decap probe: after: 0 markers counted
    decap probe: PASS: fill before before4 clean

No decap cell, abutment or rule fails. The decap cells placed after detailed
routing are clean here too, so the M1.b failure that the fill setting of the
top refers to is not reproduced by this case. The router joins the pins of
this case only with Via1 drops onto the cells' Metal1 pins (1,403 of them, and
no Metal1 wire). A decap cell placed later then meets no routed Metal1, which
is the likely way such a cell breaks M1.b in a crowded block.

Conclusion
----------

Decap cells placed ahead of detailed routing (the placer in the hook, then
global_connect) are clean beside logic, each other, row ends and the SRAM, for
both sg13g2_decap_4 and sg13g2_decap_8. If you give the top decap cells, place
them that way, not through FILL_CELLS, and run the deck on the top's GDS.
Decap cells placed after routing passed here as well, but this case is too
sparse to clear them.

Self-test
---------

``make decap-drc-selftest`` feeds the count script a missing report, a report
cut off in its categories and the fill variant's report with one M1.b marker
added. Each fails as it must. An earlier build of the case, with one lane
only, placed no decap_4 at a row end or beside the SRAM, and its count failed
on that.

Not checked
-----------

- A crowded layout. The logic fills a small part of the rows, and the router
  used no Metal1 wire.
- insert_decap driven by analyze_power_grid, which places decap cells by IR
  drop. Only the placer's fill of every gap was tested ahead of routing.
- The extra rules, density and the antenna deck, and LVS.
- The SRAM's supply connections, and rows abutting the SRAM with no gap.
- The top's own grid, tracks and layer settings. The case uses the stock grid
  and routing layers of the kit platform.
- ``signoff`` itself was not run on the case.
