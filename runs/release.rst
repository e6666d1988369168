Releases
========

Release 1.5
-----------

The release run release_13 took a clean clone of commit fcdcc7d with an
empty ``build/`` and built both levels from synthesis at seven threads
through the top's final database. It took commit addf2a3 (a buffer beside
``u_ram0``'s ``A_REN``) before the ECO, signed off with ``--record`` at
commit 999a212 (record_2, written to ``runs/signoff.csv`` in commit
e3d4e25), and then, at commit e3d4e25, ran ``make -k signoff
SIGNOFF_FLAGS=--release`` alone, ``make handoff``, ``make handoff-readback``
and ``make handoff-readback-selftest``. No layout input changed between those
commits, and every stage of the sign-off run found its stamp unchanged. The
top's final DEF is byte for byte that of core_reset_2, built in another
clone (md5 688ce165), and the lane's that of lane_reset_1 (md5 7e681d7c).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks, setup +1.235 ns, hold +0.086 ns, power
       11.295 mW, IR drop 0.066%
   * - ``signoff run signoff/bbfb_lane_130.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks, setup +0.594 ns, hold +0.086 ns, power
       12.237 mW, IR drop 0.072%
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release``
     - SIGNOFF FAIL, 30 checks passed, the die-area goal failed (4,872,911
       um2 against at least 4,878,000 um2, an open item of
       ``signoff/pending``, which ``--release`` fails). Setup +0.761 ns, hold
       +0.107 ns, power 63.66 mW, IR drop 0.099%
   * - ``signoff run signoff/bbfb_core_130.toml -j 8 --release``
     - SIGNOFF FAIL, the same goal alone. Setup +0.401 ns, hold +0.107 ns,
       power 68.97 mW, IR drop 0.107%
   * - the project's scripts (``signoff-scripts``)
     - The top's floorplan check fails on the frozen outline and pins, an
       item of ``signoff/pending``. Every other figure passes: the lane's
       floorplan check with its frozen outline and pins, both scan shift
       benches, the clock targets of the lane, the top and the flat block
       (table SRAMs -0.653 to -0.564 / -0.272 to -0.254 ns), tck (largest
       edge 0.076 ns), flat timing at 130 MHz (+0.137 ns func setup, no path
       through a clear pin left but one into a scan lockup latch, which
       borrows to 0.000 ns) and at 120 MHz (+0.531 ns), and the four-state
       reset check
   * - ``make handoff``
     - every view written
   * - ``make handoff-readback``
     - the layout and Liberty checks pass. At the slow corner the setup
       into ``u_lane2`` on ``scan_in[4]`` reads 0.022 ns less on the lane
       model than flat, over the margin of 0.020 ns, in the modes func_120,
       func_130 and shift, an item of ``signoff/pending``. Every other
       figure agrees within 0.009 ns
   * - ``make handoff-readback-selftest``
     - each bad case fails as it must

With the outline and the read-back margin listed as misses, release 1.5 is
not signed off. CI passed on commits 999a212 and 9616d8e in clean clones with an empty
``HOME``.

Release 1.4
-----------

The release run release_12 took a clean clone of commit b95de20 with an
empty ``build/`` and ran ``make -k signoff SIGNOFF_FLAGS=--release`` alone,
then ``make handoff``, ``make handoff-readback`` and ``make
handoff-readback-selftest``. The sign-off took 50 minutes (04:56 to 05:46)
and built both levels from synthesis at seven threads. The commit is tagged
``v1.4``.

The lane's final DEF is byte for byte that of release 1.3 (sha256
243b008f...). The top's final DEF is byte for byte core_grade_7's (md5
96d3f513), and its ECO DEF that of core_eco_30 and of the ECO on the
neighbours at four and eight threads (md5 951e4066). The ECO chose no root
delay change, gave the taps of ``u_ram2`` and ``u_ram3`` an ``sg13g2_buf_4``,
found no path within its setup margin and stopped after one round (+0.439 /
+0.118 ns in the flow's final report).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks, setup +1.316 ns, hold +0.112 ns
   * - ``signoff run signoff/bbfb_lane_130.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks, setup +0.675 ns, hold +0.112 ns
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release``
     - SIGNOFF PASS, 31 checks, setup +0.995 ns, hold +0.116 ns, power
       63.325 mW, IR drop 0.089%
   * - ``signoff run signoff/bbfb_core_130.toml -j 8 --release``
     - SIGNOFF PASS, 31 checks, setup +0.436 ns, hold +0.116 ns, power
       68.608 mW, IR drop 0.097%
   * - the project's scripts (``signoff-scripts``)
     - every figure PASS: both floorplan checks, both scan shift benches,
       the clock targets of the lane, the top and the flat block (table
       SRAMs -0.705 to -0.511 / -0.289 to -0.193 ns), tck (largest edge
       0.074 ns), flat timing at 130 MHz (+0.194 ns func setup) and at
       120 MHz (+0.535 ns), the four-state reset check
   * - ``make handoff``, ``make handoff-readback``
     - every view written and read back with ``CLK_S_PERIOD`` unset, widest
       gap between the lane model and flat timing 0.014 ns
   * - ``make handoff-readback-selftest``
     - each bad case fails as it must

The record check compared the top's figures with record_1's, written before
the ECO edited two SRAM taps, and passed at both grades. CI passed on commit
b95de20 in a clean clone with an empty ``HOME``.

Release 1.4 as first tagged
---------------------------

The tag ``v1.4`` first named commit 23e19b6, whose ECO did not choose the
SRAM taps from measurement and whose density 0.70 neighbour missed two clock
targets. That commit is now tagged ``v1.4-release_11``.

The release run release_11 took a clean clone of commit 23e19b6 with an
empty ``build/`` and ran ``make -k signoff SIGNOFF_FLAGS=--release`` alone,
then ``make handoff``, ``make handoff-readback`` and ``make
handoff-readback-selftest``. The sign-off took 51 minutes (02:26 to 03:17)
and built both levels from synthesis at seven threads.

The lane's final DEF is byte for byte that of release 1.3 (sha256
243b008f...), and the top's final and ECO DEFs are byte for byte those of
core_grade_7 and of its neighbours at four and eight threads (md5 96d3f513
and 46941ead). The ECO chose no root delay change (0.059 ns from plan at
worst), as in core_grade_7.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks, setup +1.316 ns, hold +0.112 ns
   * - ``signoff run signoff/bbfb_lane_130.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks, setup +0.675 ns, hold +0.112 ns
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release``
     - SIGNOFF PASS, 31 checks, setup +1.008 ns, hold +0.116 ns, power
       63.356 mW, IR drop 0.107%
   * - ``signoff run signoff/bbfb_core_130.toml -j 8 --release``
     - SIGNOFF PASS, 31 checks, setup +0.446 ns, hold +0.116 ns, power
       68.642 mW, IR drop 0.116%
   * - the project's scripts (``signoff-scripts``)
     - every figure PASS: both floorplan checks, both scan shift benches,
       the clock targets of the lane, the top and the flat block, tck,
       flat timing at 130 MHz (+0.176 ns func setup) and at 120 MHz
       (+0.517 ns), the four-state reset check
   * - ``make handoff``, ``make handoff-readback``
     - every view written and read back with ``CLK_S_PERIOD`` unset, widest
       gap between the lane model and flat timing 0.014 ns
   * - ``make handoff-readback-selftest``
     - each bad case fails as it must

The figures equal those of record_1, which signed off the same layout without
the release bars. CI passed on commit 23e19b6 in a clean clone with an empty
``HOME``.

Release 1.3
-----------

The release run release_9 took a clean clone of commit 287b084 with an empty
``build/`` (a link to an empty folder) on a new machine and built both levels
to the top's final stage at seven threads (``make lane-synth lane-final
lane-views core-final``), then the top's ECO (``make core-eco``). After the
lane's sign-off and the top's with ``--record`` (at 62a109b), the release
sign-off passed at both levels but the project's TCK script failed at the slow
corner: the largest edge on the tck chain read 0.100 ns against 0.084
(``runs/core_centre_units.rst``, "The tck chain after the ECO"). The checkout
was brought to d4bd85b, whose ECO splits such nets, and ``make core-eco``
built the ECO again; no other stage was built again. The top's sign-off with
``--record`` ran again and the checkout was brought to 4a15a2c, which adds
that record, for ``make -k signoff SIGNOFF_FLAGS=--release``, the hand-off
and its read-back.

The lane's final DEF is byte for byte that of release_7 (sha256 243b008f...).
The top's global-route estimates and final figures are those of core_band_18,
the four-thread probe of the same settings.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8``, then
       ``signoff run signoff/bbfb_core.toml -j 8 --record`` on the ECO of
       287b084 (core_eco_20)
     - SIGNOFF PASS at both levels: setup +0.758 ns, hold +0.101 ns, power
       63.28 mW
   * - ``make -k signoff SIGNOFF_FLAGS=--release`` at 62a109b
     - SIGNOFF PASS at both levels (30 and 31 checks); every project script
       passed but ``make clock-targets-tck`` (0.100 ns against 0.084 at
       ``tck_clock_buf16600/A``)
   * - ``signoff run signoff/bbfb_core.toml -j 8 --record`` on the ECO of
       d4bd85b (core_eco_22)
     - SIGNOFF PASS, 30 checks and the record: setup +0.757 ns, hold
       +0.102 ns, power 63.28 mW, static drop 0.098% (VDD) and 0.114% (VSS)
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release`` at 4a15a2c
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release`` at 4a15a2c
     - SIGNOFF PASS, 31 checks passed, levels and record included
   * - the project's own scripts (floorplan and scan checks, scan shift,
       clock targets of each level, TCK, flat clock and flat timing, four-state
       simulation)
     - every script passed (``signoff: every level and script passed``,
       ``make`` exit 0 after 1,036 s); starting utilization 50.56%, port
       registers 2.442 to 2.621 ns (slow), fill-table SRAMs -0.681 to
       -0.577 ns (slow), tck's largest edge 0.078 ns (slow), flat func setup
       +0.690 ns (slow) and hold +0.063 ns (fast)
   * - ``make handoff``
     - every view written under ``build/handoff`` (GDS, LEF, netlist, SPEF of
       each corner, Liberty of each mode and corner, SDC of each mode, the
       skew schedule)
   * - ``make handoff-readback``
     - every view read back, every shape of both GDS files inside its outline
       (4430.000 x 1099.980 um for the top), the top on the lane's models
       within 0.011 ns of flat timing at every corner and mode
   * - ``make handoff-readback-selftest``
     - the shape past the outline, the bad abstract and the wrong-corner lane
       model fail as they must
   * - ``.ci/run`` in a fresh clone of 287b084 with an empty ``HOME``
     - passed in 501 s
   * - ``.ci/run`` in a fresh clone of 4a15a2c with an empty ``HOME``
     - passed in 480 s

The release run release_10 took a clean clone of the tagged commit cc41d35
(``v1.3``) with an empty ``build/`` on the same machine and ran ``make -k
signoff SIGNOFF_FLAGS=--release`` alone, which builds both levels from their
sources through the top's ECO and then signs them off, followed by ``make
handoff``, ``make handoff-readback`` and ``make handoff-readback-selftest``.
The whole of ``make -k signoff`` took 37 minutes at the committed thread
counts.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane final DEF, top final DEF, top ECO DEF
     - byte for byte those of release_9 (sha256 243b008f..., a86144ff...,
       59c9a881...)
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release``
     - SIGNOFF PASS, 31 checks passed, levels and record included: setup
       +0.757 ns (``scan_in[0]`` into lane 0, func, slow), hold +0.102 ns
       (``s_axi_rvalid``, fast), power 63.28 mW, static drop 0.114%
   * - the project's own scripts
     - every script passed (``signoff: every level and script passed``,
       ``make`` exit 0); flat func setup +0.690 ns (slow) and hold
       +0.063 ns (fast)
   * - ``make handoff``, ``make handoff-readback``,
       ``make handoff-readback-selftest``
     - every view written and read back, widest gap between the lane model
       and flat timing 0.011 ns; the wrong-corner lane model fails as it
       must. Every view but the GDS files equals release_9's byte for byte;
       the GDS files differ only in their date records.
   * - ``.ci/run`` in a fresh clone of a30a1c1, which adds these records,
       with an empty ``HOME``
     - passed in 511 s

``v1.3`` stands on cc41d35, which adds the records of release_9 and which
release_10 built again. 66d870d
(release_7) keeps the tag ``v1.3-release_7``; release_7 is described next.

The release run release_7 took a clean clone of commit a8f0ac5 with an empty
``build/`` (a link to an empty folder) and built both levels to the top's
final stage at seven threads (``make lane-synth lane-final lane-views
core-final``). The checkout was then brought to 34957fa, whose ECO settings
were chosen from this build (``runs/core_plain_channels.rst``), and ``make
core-eco`` built the ECO; no other stage was built again. After the lane's
sign-off and the top's with ``--record``, the checkout was brought to
8ee76ea, which adds the record, and ``make -k signoff
SIGNOFF_FLAGS=--release`` ran the whole sign-off of both levels under the
release bars, and the project's own scripts. The hand-off views and their
read-back followed in the same checkout. CI ran in a fresh clone of 8ee76ea.

The lane's final DEF is byte for byte that of release_6. The top's route and
final DEFs are byte for byte those of core_route_37 (the same layout inputs,
built earlier with the lane copied in), and so is the first ECO's DEF with
that of core_route_37's ECO.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_core.toml -j 8 --record`` on the ECO of
       c255f66 (no listed edits), after the top's record run had started
       without the lane's run, which its levels check needs
     - antenna and electrical failed (``runs/core_plain_channels.rst``); the
       run was stopped when the ECO was built again
   * - ``signoff run signoff/bbfb_lane.toml -j 8``, then
       ``signoff run signoff/bbfb_core.toml -j 8 --record`` on the ECO of
       34957fa
     - SIGNOFF PASS at both levels (lane 30 checks, top 30 and the record):
       setup +0.577 ns, hold +0.111 ns, power 63.25 mW, static drop 0.086%
       (VDD) and 0.075% (VSS)
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release``
     - SIGNOFF PASS, 31 checks passed, levels and record included
   * - the project's own scripts (floorplan and scan checks, scan shift,
       clock targets of each level, TCK, flat clock and flat timing, four-state
       simulation)
     - every script passed (``signoff: every level and script passed``);
       starting utilization 50.56%, port registers 2.572 to 2.609 ns (slow),
       fill-table SRAMs -0.664 to -0.556 ns (slow), flat func setup
       +0.563 ns (slow) and hold +0.062 ns (fast)
   * - ``make handoff``
     - every view written under ``build/handoff`` (GDS, LEF, netlist, SPEF of
       each corner, Liberty of each mode and corner, SDC of each mode, the
       skew schedule)
   * - ``make handoff-readback``
     - every view read back, every shape of both GDS files inside its outline
       (4430.000 x 1099.980 um for the top), the top on the lane's models
       within 0.013 ns of flat timing at every corner and mode
   * - ``make handoff-readback-selftest``
     - the shape past the outline, the bad abstract and the wrong-corner lane
       model fail as they must
   * - ``.ci/run`` in a fresh clone of 8ee76ea with an empty ``HOME``
     - passed in 562 s

The first release run of 1.3, release_6, is described next. Its tag
``v1.3`` now stands on the commit of release_7, and 26038d8 keeps the tag
``v1.3-release_6``.

The release run release_6 took a clean clone of commit d618d9e with an empty
``build/`` (a link to an empty folder) and built both levels to GDS, the
top's ECO included, at seven threads for the top as committed (``make
lane-synth lane-final lane-views core-final core-eco``). Before the sign-off
the checkout was brought to d390026, which adds the record of core_eco_12 and
documents, so no stage was built again. ``make -k signoff
SIGNOFF_FLAGS=--release`` then ran the whole sign-off of both levels under
the release bars, and the project's own scripts. The hand-off views and their
read-back followed in the same checkout. Brought to c3f1a72, the checkout
wrote the hand-off once more, which copied only the skew schedule's new text.

The lane's final DEF (sha256 243b008f...) is byte for byte that of release_5,
and so are the top's final DEF and its global route (``make strip-usage``
gives release_5's figures). The top's DEF after the ECO is byte for byte that
of core_eco_12, whose whole sign-off with ``--record`` wrote the figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks passed, figures equal to the record
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release``
     - SIGNOFF PASS, 31 checks passed, levels and record included
       (setup +0.882 ns, hold +0.102 ns, power 63.6 mW)
   * - the project's own scripts (floorplan and scan checks, scan shift,
       clock targets of each level, TCK, flat clock and flat timing, four-state
       simulation)
     - every script passed (``signoff: every level and script passed``);
       starting utilization 50.56%, port registers 2.527 to 2.574 ns (slow),
       fill-table SRAMs -0.705 to -0.565 ns (slow)
   * - ``make handoff``
     - every view written under ``build/handoff`` (GDS, LEF, netlist, SPEF of
       each corner, Liberty of each mode and corner, SDC of each mode, the
       skew schedule)
   * - ``make handoff-readback``
     - every view read back, every shape of both GDS files inside its outline
       (4430.000 x 1099.980 um for the top), the top on the lane's models
       within 0.014 ns of flat timing at every corner and mode
   * - ``make handoff-readback-selftest``
     - the shape past the outline, the bad abstract and the wrong-corner lane
       model fail as they must
   * - ``.ci/run`` in a fresh clone of c3f1a72 with an empty ``HOME``
     - passed in 997 s

The release run release_5 took a clean clone of commit 7761183 with an empty
``build/`` (a link to an empty folder) and built both levels to GDS, the
top's ECO included, at seven threads for the top as committed
(``make lane-synth lane-final lane-views core-final core-eco``). The lane's
final DEF (sha256 243b008f...) is byte for byte that of the lane built
earlier from the same inputs, which are those of release 1.2; no hash of
release 1.2's lane DEF is on record to compare with. The top's detailed route ended clean after
its antenna rounds, and the ECO (no listed pins, its slew repair and four
``tck`` buffers) routed clean.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks passed, figures equal to the record
   * - ``signoff run signoff/bbfb_core.toml -j 8 --record`` on the ECO of
       7761183
     - every check that ran passed but drc: one NW.b1 marker at (39.11,
       514.32) um, a cell's NWell 1.84 um from ``u_ram0``'s west edge. The
       run was stopped before mutants and record, to mend the ECO
   * - the same on the ECO of cc261b7 (2 um blockage beside the SRAMs' side
       edges)
     - the same marker: the cell stood outside the blockage, and its NWell
       reaches 0.24 um past its edge. IR drop 0.40% (VDD) and 0.14% (VSS),
       slack 42 of 42 items passed
   * - the ECO of 41463ac (3 um blockage, 65 cells moved out)
     - detailed route clean after its antenna rounds, setup +0.788 ns and
       hold +0.106 ns in the flow's report
   * - ``signoff run signoff/bbfb_core.toml -j 8 --record`` on that ECO
     - every check passed but electrical: one pin, ``u_ram0`` A_DIN[28],
       has a 0.396 ns edge at the fast corner against 0.38 ns (modes func and
       shift). DRC, LVS, antenna, slack (42 of 42), IR and the function
       checks pass
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release``
     - not run
   * - the project's own scripts (``make -k signoff-scripts``)
     - every script passed but ``clock-targets-core`` and
       ``clock-targets-flat``, which each miss two figures at the slow
       corner: the port registers at 2.668 ns (plan 2.50 +- 0.15) and the
       fill-table SRAMs' offset at -0.415 ns (plan -0.60 +- 0.15). Starting
       utilization 50.56%, scan shift through all chains, flat timing in both
       modes, four-state reset check all passed
   * - the ECO probe (one buffer on ``u_ram1`` A_DIN[25], own build folder)
     - detailed route clean, setup +0.786 ns, hold +0.103 ns
   * - ``make handoff``, ``make handoff-readback``
     - not run

Release 1.3 was therefore not tagged from release_5.

Release 1.2
-----------

The first release run of 1.2, release_3, ran ``make -k signoff`` in a clean
checkout of commit 9a60fe2 with an empty ``build/``. The lane passed, and the
top failed its antenna, electrical and record checks (``runs/core_eco.rst``).
The ECO was mended in 7ba20fb, and the whole sign-off of the mended layout
(core_eco_7) passed and was recorded in e79a8ed.

The release run release_4 then took a clean checkout of 7ba20fb with an
empty ``build/`` and built both levels to GDS, the top's ECO included, at
seven threads for the top as committed. Before the sign-off the checkout was
brought to e79a8ed, which adds the record, a flag of ``make signoff`` and
documents, so no stage was built again. ``make -k signoff
SIGNOFF_FLAGS=--release`` then ran the whole sign-off of both levels under
the release bars, and the project's own scripts. The hand-off views and
their read-back followed in the same checkout. The top's DEF after the ECO
is byte for byte that of core_eco_7, and the lane's final DEF that of
release 1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks passed, figures equal to the record
   * - ``signoff run signoff/bbfb_core.toml -j 8 --release``
     - SIGNOFF PASS, 31 checks passed, levels and record included
       (setup +0.131 ns, hold +0.040 ns, power 63.2 mW)
   * - the project's own scripts (floorplan and scan checks, scan shift,
       clock targets of each level, TCK, flat clock and flat timing, four-state
       simulation)
     - every script passed (``signoff: every level and script passed``);
       starting utilization 50.41%
   * - ``make handoff``
     - every view written
   * - ``make handoff-readback``
     - every view read back, every shape of both GDS files inside its outline
       (4430.000 x 1099.980 um for the top)
   * - ``make handoff-readback-selftest``
     - the wrong-corner lane model and the bad cases fail as they must
   * - ``.ci/run`` in a fresh clone of e79a8ed with an empty ``HOME``
     - passed in 440 s

Release 1.1
-----------

The release run release_2 ran ``make -k signoff`` in a clean checkout of
commit d799bee with an empty ``build/`` (``build/`` a link to an empty folder,
seven threads for the top as committed). It rebuilt both levels to GDS, the
top's ECO included, ran the whole sign-off of ``bbfb_lane`` and then
``bbfb_core``, and ran the project's own scripts. In the same checkout the
release bars, the hand-off views and their read-back were then run. The
top's DEF after the ECO is byte for byte that of the clean run of 449e010
(``core_eco_6``), and the lane's final DEF is byte for byte that of
release_1.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8``
     - SIGNOFF PASS, 30 checks passed, figures equal to the record
   * - ``signoff run signoff/bbfb_core.toml -j 8``
     - SIGNOFF PASS, 31 checks passed, levels and record included
       (setup +0.591 ns, hold +0.096 ns, power 63.3 mW)
   * - ``signoff run signoff/bbfb_lane.toml --release -j 8``
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff run signoff/bbfb_core.toml --release -j 8``
     - SIGNOFF PASS, 31 checks passed
   * - ``make check-floorplan-lane``, ``make scan-shift-lane``,
       ``make scan-shift-core``
     - pass (14 of 14 floorplan checks, every chain shifted with no bit
       wrong)
   * - ``make check-floorplan-core``
     - 16 of 17 checks pass; starting utilization 49.81% against 52%
       (allowed 49.91% to 54.09%), listed in ``signoff/pending``
   * - ``make clock-targets-lane``, ``clock-targets-core``,
       ``clock-targets-tck``, ``clock-targets-flat``, ``flat-timing``,
       ``xprop``
     - pass at both corners, flat timing in both modes
   * - ``make handoff``, ``make handoff-readback``
     - every view written, 141 read-back checks pass, among them every
       shape of the top's GDS on 36 layers inside its outline
   * - ``make handoff-readback-selftest``
     - the bad abstract, the shape past the outline and the wrong-corner
       lane model fail as they must

Excerpt of the top's release run::

  PASS  slack        42 of 42 items passed, 59 s
  PASS  ir           2 of 2 items passed, 230 s
  PASS  lvs          11 of 11 items passed, 282 s
  PASS  drc          3 of 3 items passed, 306 s
  PASS  mutants      2 of 2 items passed, 418 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=63.299 period_ns=8.333 setup_slack_ns=0.59078 hold_slack_ns=0.096083 ...
  SIGNOFF PASS bbfb_core: 31 passed; not applicable: frozen, rebuilt, faults

and of the read-back::

  readback: PASS bbfb_core: outline 0.000 0.000 4450.000 1096.200 in the abstract, 0.000 0.000 4450.000 1096.200 in the layout
  readback: PASS bbfb_core: every shape on 36 layers, through 76 placed cells, lies inside the outline
  readback: PASS bbfb_core: 246 pins (244 signal) of the abstract match the layout's pin shapes and labels
  readback: widest gap between the lane model and flat timing 0.004 ns
  readback: PASS every view

The mutation figures at the release are those of release 1.0: the lane
27 of 30 and 16 of 20 in control logic (the top's bench alone), the top 28 of
30 and 19 of 20. ``make -k signoff`` took 35 minutes on this machine, and the
whole run with the release bars and the hand-off 48. The CI run of commit e9cd00b
(``.ci/run`` in a fresh clone with an empty ``HOME``), which holds this record,
passed in 378 s.

At the tag ``v1.1`` (documents and records only after d799bee) ``make
handoff`` in the release checkout found every stage unchanged and copied only
the updated skew schedule into the hand-off, and ``make handoff-readback``
passed again.

A second clean ``make -k signoff`` of the tagged commit f4b75dd itself (run
release_2b, empty ``build/``) gave SIGNOFF PASS at both levels with the same
figures (top setup +0.59078 ns, hold +0.096083 ns, power 63.299 mW), every
own script passing except the listed starting utilization (49.81%), and a
top DEF and lane DEF byte for byte those of release_2.

Release 1.0
-----------

The release run release_1 ran ``make -k signoff`` in a clean checkout of
commit 9574792 with an empty ``build/``. It rebuilt both levels to GDS, the
top's ECO included, ran the whole sign-off of ``bbfb_lane`` and then
``bbfb_core``, and ran the project's own scripts. In the same checkout the
release bars, the hand-off views and their read-back were then run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/bbfb_lane.toml -j 8``
     - SIGNOFF PASS, 30 checks passed, figures equal to the record
   * - ``signoff run signoff/bbfb_core.toml -j 8``
     - SIGNOFF PASS, 31 checks passed, levels and record included
   * - ``signoff run signoff/bbfb_lane.toml --release -j 8``
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff run signoff/bbfb_core.toml --release -j 8``
     - SIGNOFF PASS, 31 checks passed
   * - ``make check-floorplan-lane``, ``make scan-shift-lane``,
       ``make scan-shift-core``
     - pass (14 of 14 floorplan checks, every chain shifted with no bit
       wrong)
   * - ``make check-floorplan-core``
     - 16 of 17 checks pass; starting utilization 49.74% against 52%,
       listed in ``signoff/pending``
   * - ``make clock-targets-lane``, ``clock-targets-core``,
       ``clock-targets-flat``, ``flat-timing``, ``xprop``
     - pass at both corners, flat timing in both modes
   * - ``make handoff``, ``make handoff-readback``
     - every view written, 153 read-back checks pass
   * - ``make handoff-readback-selftest``
     - the bad abstract and the wrong-corner lane model fail as they must

At a release the lane's own bench does not count, so the lane's mutation
figures there are those of the top's bench alone: 27 of 30 and 16 of 20 in
control logic, above the bars of 26 and 14. The CI run of commit b67595f
(``.ci/run`` in a clean checkout with an empty ``HOME``) passed in 6 minutes.

After release 1.0
~~~~~~~~~~~~~~~~~

The release layout reaches up to 0.63 um past the top's outline, because the
core fills the die. A trial after the release (``core_route_11``) inset the
core by one site and one row. Its GDS then lay inside the die, and its whole
sign-off passed, but the port registers came out at 2.741 ns (slow) from
``clk_s`` against a plan of 2.50 ns within 0.15 ns, so ``make
clock-targets-core`` failed. The trial was not kept, and the overhang stays
listed as a weakness in the README and the integration notes.
