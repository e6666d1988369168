Top sign-off, release run
=========================

Release 1.5 (release_13)
------------------------

Excerpts of ``signoff run signoff/bbfb_core.toml -j 8 --release`` (120 MHz)
and ``signoff run signoff/bbfb_core_130.toml -j 8 --release`` (130 MHz) in
the release run release_13 (``runs/release.rst``). Both sign off the top of
core_reset_2 with its ECO core_eco_41 and the lane of lane_reset_1
(``runs/signoff_bbfb_lane.rst``). The record check compares the figures
with those of record_2. The one failure is the die-area goal, which
``signoff/pending`` lists, and ``--release`` fails an open item. Notes are
left out, the pending reason is shortened, and the log folder is shown as
``build``. The full reports are build/signoff/bbfb_core/report.json and
build/signoff/bbfb_core_130/report.json of that run.

The 120 MHz grade::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in build/signoff/bbfb_core
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  placement    3 of 3 items passed, 54 s
  PASS  grid         7 of 7 items passed, 54 s
  PASS  antenna      1 of 1 items passed, 57 s
  PASS  crossings    4 of 4 items passed, 62 s
  PASS  parasitics   3 of 3 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 82 s
  PASS  slack        42 of 42 items passed, 84 s
  PASS  electrical   19 of 19 items passed, 85 s
  PASS  corners      12 of 12 items passed, 85 s
  PASS  clocks       13 of 13 items passed, 150 s
  PASS  constrained  19 of 19 items passed, 151 s
  PASS  exceptions   3 of 3 items passed, 152 s
  PASS  sdc          21 of 21 items passed, 153 s
  PASS  bench        16 of 16 items passed, 337 s
  PASS  macros       11 of 11 items passed, 341 s
  PASS  coverage     3 of 3 items passed, 344 s
  PASS  routing      6 of 6 items passed, 346 s
  PASS  power        3 of 3 items passed, 359 s
  PASS  gatesim      24 of 24 items passed, 444 s
  PASS  rtl          6 of 6 items passed, 450 s
  PASS  lvs          11 of 11 items passed, 452 s
  PASS  drc          3 of 3 items passed, 496 s
  PASS  ir           2 of 2 items passed, 513 s
  PASS  mutants      2 of 2 items passed, 561 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        2 of 3 items passed, 0 s
          fail die_area_um2/min: 4.8729e+06 (at least 4.878e+06) [open: the row of signoff/pending]
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=11925
    die_area_um2=4.8729e+06 core_area_um2=9.8775e+05 cell_area_um2=2.5524e+05
    wire_length_um=1.7291e+06 power_mw=63.66 period_ns=8.333
    setup_slack_ns=0.7614 hold_slack_ns=0.10707 timed_endpoints=9479
    exceptions=8 excepted_endpoints=12 max_delays_ns=4
  SIGNOFF FAIL bbfb_core (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The 130 MHz grade::

  signoff 1.6d: bbfb_core_130 (block, ihp-sg13g2); logs in build/signoff/bbfb_core_130
  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 14 s
  PASS  antenna      1 of 1 items passed, 58 s
  PASS  grid         7 of 7 items passed, 59 s
  PASS  placement    3 of 3 items passed, 59 s
  PASS  crossings    4 of 4 items passed, 68 s
  PASS  bench        16 of 16 items passed, 75 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  parasitics   3 of 3 items passed, 91 s
  PASS  corners      12 of 12 items passed, 93 s
  PASS  electrical   19 of 19 items passed, 93 s
  PASS  slack        42 of 42 items passed, 94 s
  PASS  macros       11 of 11 items passed, 155 s
  PASS  clocks       13 of 13 items passed, 156 s
  PASS  constrained  19 of 19 items passed, 156 s
  PASS  exceptions   3 of 3 items passed, 156 s
  PASS  sdc          21 of 21 items passed, 159 s
  PASS  coverage     3 of 3 items passed, 161 s
  PASS  routing      6 of 6 items passed, 349 s
  PASS  power        3 of 3 items passed, 362 s
  PASS  gatesim      24 of 24 items passed, 362 s
  PASS  rtl          6 of 6 items passed, 365 s
  PASS  ir           2 of 2 items passed, 436 s
  PASS  lvs          11 of 11 items passed, 456 s
  PASS  drc          3 of 3 items passed, 492 s
  PASS  mutants      2 of 2 items passed, 538 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        2 of 3 items passed, 0 s
          fail die_area_um2/min: 4.8729e+06 (at least 4.878e+06) [open: the row of signoff/pending]
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=11925
    die_area_um2=4.8729e+06 core_area_um2=9.8775e+05 cell_area_um2=2.5524e+05
    wire_length_um=1.7291e+06 power_mw=68.971 period_ns=7.692
    setup_slack_ns=0.40063 hold_slack_ns=0.10707 timed_endpoints=9479
    exceptions=8 excepted_endpoints=12 max_delays_ns=7.7
    throughput_130_msps=520
  SIGNOFF FAIL bbfb_core_130 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Release 1.4 (release_12)
------------------------

Excerpts of ``signoff run signoff/bbfb_core.toml -j 8 --release`` (120 MHz)
and ``signoff run signoff/bbfb_core_130.toml -j 8 --release`` (130 MHz) in
the release run release_12, which built commit b95de20 from a clean clone
(``runs/release.rst``). Both sign off the top's final DEF of core_grade_7,
byte for byte, with the ECO of that commit (core_eco_30) and the lane of
release 1.3 (``runs/signoff_bbfb_lane.rst``). The record check compares the
figures with those of record_1, written before the ECO edited two SRAM taps.
Notes are left out. The full reports are build/signoff/bbfb_core/report.json
and build/signoff/bbfb_core_130/report.json of that run.

The 120 MHz grade::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in /var/cache/bbfb-rel21/signoff/bbfb_core
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  structure    7 of 7 items passed, 9 s
  PASS  grid         7 of 7 items passed, 43 s
  PASS  placement    3 of 3 items passed, 44 s
  PASS  antenna      1 of 1 items passed, 53 s
  PASS  crossings    4 of 4 items passed, 56 s
  PASS  equiv        6 of 6 items passed, 68 s
  PASS  bench        16 of 16 items passed, 73 s
  PASS  parasitics   3 of 3 items passed, 90 s
  PASS  electrical   19 of 19 items passed, 90 s
  PASS  corners      12 of 12 items passed, 91 s
  PASS  slack        42 of 42 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 140 s
  PASS  rtl          6 of 6 items passed, 150 s
  PASS  constrained  19 of 19 items passed, 206 s
  PASS  clocks       13 of 13 items passed, 207 s
  PASS  exceptions   3 of 3 items passed, 212 s
  PASS  sdc          21 of 21 items passed, 213 s
  PASS  power        3 of 3 items passed, 268 s
  PASS  routing      6 of 6 items passed, 280 s
  PASS  gatesim      24 of 24 items passed, 282 s
  PASS  macros       11 of 11 items passed, 284 s
  PASS  ir           2 of 2 items passed, 315 s
  PASS  lvs          11 of 11 items passed, 352 s
  PASS  drc          3 of 3 items passed, 407 s
  PASS  mutants      2 of 2 items passed, 534 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=11951
    die_area_um2=4.8729e+06 core_area_um2=9.8775e+05 cell_area_um2=2.5271e+05
    wire_length_um=1.7769e+06 power_mw=63.325 period_ns=8.333
    setup_slack_ns=0.99495 hold_slack_ns=0.11605 timed_endpoints=9159
    exceptions=8 excepted_endpoints=12 max_delays_ns=4
  SIGNOFF PASS bbfb_core: 31 passed; not applicable: frozen, rebuilt, faults

The 130 MHz grade::

  signoff 1.6d: bbfb_core_130 (block, ihp-sg13g2); logs in /var/cache/bbfb-rel21/signoff/bbfb_core_130
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 10 s
  PASS  placement    3 of 3 items passed, 28 s
  PASS  grid         7 of 7 items passed, 45 s
  PASS  antenna      1 of 1 items passed, 52 s
  PASS  crossings    4 of 4 items passed, 54 s
  PASS  bench        16 of 16 items passed, 62 s
  PASS  equiv        6 of 6 items passed, 74 s
  PASS  parasitics   3 of 3 items passed, 86 s
  PASS  corners      12 of 12 items passed, 88 s
  PASS  electrical   19 of 19 items passed, 88 s
  PASS  slack        42 of 42 items passed, 88 s
  PASS  macros       11 of 11 items passed, 148 s
  PASS  coverage     3 of 3 items passed, 151 s
  PASS  clocks       13 of 13 items passed, 200 s
  PASS  constrained  19 of 19 items passed, 203 s
  PASS  rtl          6 of 6 items passed, 204 s
  PASS  exceptions   3 of 3 items passed, 206 s
  PASS  sdc          21 of 21 items passed, 249 s
  PASS  power        3 of 3 items passed, 304 s
  PASS  routing      6 of 6 items passed, 322 s
  PASS  gatesim      24 of 24 items passed, 325 s
  PASS  ir           2 of 2 items passed, 385 s
  PASS  lvs          11 of 11 items passed, 396 s
  PASS  drc          3 of 3 items passed, 447 s
  PASS  mutants      2 of 2 items passed, 573 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=11951
    die_area_um2=4.8729e+06 core_area_um2=9.8775e+05 cell_area_um2=2.5271e+05
    wire_length_um=1.7769e+06 power_mw=68.608 period_ns=7.692
    setup_slack_ns=0.43643 hold_slack_ns=0.11605 timed_endpoints=9159
    exceptions=8 excepted_endpoints=12 max_delays_ns=7.7 throughput_130_msps=520
  SIGNOFF PASS bbfb_core_130: 31 passed; not applicable: frozen, rebuilt, faults


Release 1.4 as first tagged (record_1)
--------------------------------------

Excerpts of ``signoff run signoff/bbfb_core.toml --record`` (120 MHz) and
``signoff run signoff/bbfb_core_130.toml --record`` (130 MHz) in run record_1,
before the ECO chose the SRAM taps from measurement. Both sign off the layout
of run core_grade_7, which the top's flow of commit 0242d18 built at seven
threads, with its ECO and the lane's views of release 1.3
(``runs/signoff_bbfb_lane.rst``). The figures that they wrote are in commit
e6ff8e3. With ``--record`` the record check writes the figures and compares
none, so each grade counts 30 checks passed where release 1.3's release run
counted 31. Notes are left out. The full reports are
build/signoff/bbfb_core/report.json and
build/signoff/bbfb_core_130/report.json of that run.

The 120 MHz grade::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in /var/cache/bbfb-main/signoff/bbfb_core
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 9 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  placement    3 of 3 items passed, 41 s
  PASS  grid         7 of 7 items passed, 61 s
  PASS  equiv        6 of 6 items passed, 123 s
  PASS  crossings    4 of 4 items passed, 281 s
  PASS  routing      6 of 6 items passed, 308 s
  PASS  rtl          6 of 6 items passed, 308 s
  PASS  coverage     3 of 3 items passed, 312 s
  PASS  parasitics   3 of 3 items passed, 334 s
  PASS  corners      12 of 12 items passed, 334 s
  PASS  slack        42 of 42 items passed, 334 s
  PASS  electrical   19 of 19 items passed, 334 s
  PASS  macros       11 of 11 items passed, 338 s
  PASS  lvs          11 of 11 items passed, 408 s
  PASS  bench        16 of 16 items passed, 426 s
  PASS  power        3 of 3 items passed, 487 s
  PASS  drc          3 of 3 items passed, 494 s
  PASS  clocks       13 of 13 items passed, 519 s
  PASS  constrained  19 of 19 items passed, 519 s
  PASS  exceptions   3 of 3 items passed, 519 s
  PASS  sdc          21 of 21 items passed, 520 s
  PASS  ir           2 of 2 items passed, 553 s
  PASS  gatesim      24 of 24 items passed, 570 s
  PASS  mutants      2 of 2 items passed, 788 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=11951
    die_area_um2=4.8729e+06 core_area_um2=9.8775e+05 cell_area_um2=2.5278e+05
    wire_length_um=1.777e+06 power_mw=63.356 period_ns=8.333 setup_slack_ns=1.0084
    hold_slack_ns=0.11605 timed_endpoints=9159 exceptions=8 excepted_endpoints=12
    max_delays_ns=4
  SIGNOFF PASS bbfb_core: 30 passed; not applicable: frozen, rebuilt, faults, record

The 130 MHz grade::

  signoff 1.6d: bbfb_core_130 (block, ihp-sg13g2); logs in /var/cache/bbfb-main/signoff/bbfb_core_130
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 11 s
  PASS  equiv        6 of 6 items passed, 78 s
  PASS  crossings    4 of 4 items passed, 92 s
  PASS  grid         7 of 7 items passed, 159 s
  PASS  antenna      1 of 1 items passed, 162 s
  PASS  placement    3 of 3 items passed, 232 s
  PASS  power        3 of 3 items passed, 328 s
  PASS  coverage     3 of 3 items passed, 352 s
  PASS  parasitics   3 of 3 items passed, 364 s
  PASS  electrical   19 of 19 items passed, 364 s
  PASS  corners      12 of 12 items passed, 364 s
  PASS  slack        42 of 42 items passed, 364 s
  PASS  lvs          11 of 11 items passed, 451 s
  PASS  rtl          6 of 6 items passed, 492 s
  PASS  constrained  19 of 19 items passed, 493 s
  PASS  clocks       13 of 13 items passed, 493 s
  PASS  bench        16 of 16 items passed, 493 s
  PASS  exceptions   3 of 3 items passed, 493 s
  PASS  sdc          21 of 21 items passed, 493 s
  PASS  macros       11 of 11 items passed, 542 s
  PASS  drc          3 of 3 items passed, 593 s
  PASS  routing      6 of 6 items passed, 608 s
  PASS  ir           2 of 2 items passed, 643 s
  PASS  gatesim      24 of 24 items passed, 671 s
  PASS  mutants      2 of 2 items passed, 930 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=11951
    die_area_um2=4.8729e+06 core_area_um2=9.8775e+05 cell_area_um2=2.5278e+05
    wire_length_um=1.777e+06 power_mw=68.642 period_ns=7.692 setup_slack_ns=0.44598
    hold_slack_ns=0.11605 timed_endpoints=9159 exceptions=8 excepted_endpoints=12
    max_delays_ns=7.7 throughput_130_msps=520
  SIGNOFF PASS bbfb_core_130: 30 passed; not applicable: frozen, rebuilt, faults, record


Release 1.3 (release_9)
------------------------

Excerpt of ``signoff run signoff/bbfb_core.toml -j 8 --release`` in the
release run release_9, which ``make -k signoff SIGNOFF_FLAGS=--release``
started in the checkout of 4a15a2c (a clean clone of 287b084 with an empty
``build/``, its top ECO built again at d4bd85b, and the record of the top).
Notes are left out; the full report is
build/signoff/bbfb_core/report.json of that run.

::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in /var/cache/bbfb-rel18/signoff/bbfb_core
  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 10 s
  PASS  placement    3 of 3 items passed, 46 s
  PASS  antenna      1 of 1 items passed, 47 s
  PASS  grid         7 of 7 items passed, 55 s
  PASS  crossings    4 of 4 items passed, 67 s
  PASS  equiv        6 of 6 items passed, 76 s
  PASS  parasitics   3 of 3 items passed, 94 s
  PASS  corners      12 of 12 items passed, 97 s
  PASS  electrical   19 of 19 items passed, 98 s
  PASS  slack        42 of 42 items passed, 98 s
  PASS  bench        16 of 16 items passed, 220 s
  PASS  macros       11 of 11 items passed, 246 s
  PASS  constrained  19 of 19 items passed, 248 s
  PASS  clocks       13 of 13 items passed, 248 s
  PASS  rtl          6 of 6 items passed, 248 s
  PASS  exceptions   3 of 3 items passed, 250 s
  PASS  sdc          21 of 21 items passed, 251 s
  PASS  coverage     3 of 3 items passed, 328 s
  PASS  routing      6 of 6 items passed, 355 s
  PASS  power        3 of 3 items passed, 380 s
  PASS  gatesim      24 of 24 items passed, 382 s
  PASS  ir           2 of 2 items passed, 450 s
  PASS  lvs          11 of 11 items passed, 461 s
  PASS  drc          3 of 3 items passed, 478 s
  PASS  mutants      2 of 2 items passed, 643 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=11865
    die_area_um2=4.8729e+06 core_area_um2=9.8775e+05 cell_area_um2=2.5018e+05
    wire_length_um=1.735e+06 power_mw=63.279 period_ns=8.333 setup_slack_ns=0.75711
    hold_slack_ns=0.1019 timed_endpoints=9155 exceptions=8 excepted_endpoints=8
    max_delays_ns=4
  SIGNOFF PASS bbfb_core: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0 (release_1)
-----------------------

Excerpt of ``signoff run signoff/bbfb_core.toml -j 8`` in the release run
release_1, which ``make -k signoff`` started in a clean checkout of commit
9574792 with an empty ``build/``. Notes are left out; the full report is
build/signoff/bbfb_core/report.json of that run.

::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in /var/cache/bbfb-clean2/signoff/bbfb_core
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  structure    7 of 7 items passed, 7 s
  PASS  antenna      1 of 1 items passed, 27 s
  PASS  placement    3 of 3 items passed, 29 s
  PASS  grid         7 of 7 items passed, 33 s
  PASS  crossings    4 of 4 items passed, 43 s
  PASS  bench        16 of 16 items passed, 46 s
  PASS  parasitics   3 of 3 items passed, 47 s
  PASS  corners      12 of 12 items passed, 48 s
  PASS  electrical   19 of 19 items passed, 48 s
  PASS  slack        42 of 42 items passed, 49 s
  PASS  equiv        6 of 6 items passed, 50 s
  PASS  clocks       13 of 13 items passed, 69 s
  PASS  constrained  19 of 19 items passed, 70 s
  PASS  exceptions   3 of 3 items passed, 70 s
  PASS  sdc          21 of 21 items passed, 70 s
  PASS  coverage     3 of 3 items passed, 106 s
  PASS  macros       11 of 11 items passed, 155 s
  PASS  rtl          6 of 6 items passed, 163 s
  PASS  power        3 of 3 items passed, 216 s
  PASS  gatesim      24 of 24 items passed, 222 s
  PASS  routing      6 of 6 items passed, 225 s
  PASS  ir           2 of 2 items passed, 249 s
  PASS  lvs          11 of 11 items passed, 290 s
  PASS  drc          3 of 3 items passed, 316 s
  PASS  mutants      2 of 2 items passed, 436 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=11768
    die_area_um2=4.8781e+06 core_area_um2=4.8777e+06 cell_area_um2=2.4535e+05
    wire_length_um=1.6822e+06 power_mw=63.198 period_ns=8.333 setup_slack_ns=0.57293
    hold_slack_ns=0.095371 timed_endpoints=9133 exceptions=8 excepted_endpoints=12
    max_delays_ns=4
  SIGNOFF PASS bbfb_core: 31 passed; not applicable: frozen, rebuilt, faults

Top sign-off of the 1.1 layout
------------------------------

Excerpt of ``signoff run signoff/bbfb_core.toml -j 8 --record`` on the products of
core_route_20 and its ECO core_eco_5, with the lane's release 1.0 products.
This was not a clean rebuild and not a release run. The lane's own sign-off
report was not in that build folder when the run started, so lvs and levels
failed on it; both ran again with the lane's report in place (below).

::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in /var/cache/bbfb-r2/signoff/bbfb_core
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  structure    7 of 7 items passed, 6 s
  PASS  crossings    4 of 4 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 47 s
  PASS  placement    3 of 3 items passed, 47 s
  PASS  grid         7 of 7 items passed, 51 s
  PASS  parasitics   3 of 3 items passed, 51 s
  PASS  electrical   19 of 19 items passed, 52 s
  PASS  corners      12 of 12 items passed, 52 s
  PASS  slack        42 of 42 items passed, 52 s
  PASS  bench        16 of 16 items passed, 54 s
  PASS  antenna      1 of 1 items passed, 57 s
  PASS  coverage     3 of 3 items passed, 88 s
  PASS  constrained  19 of 19 items passed, 134 s
  PASS  clocks       13 of 13 items passed, 136 s
  PASS  exceptions   3 of 3 items passed, 141 s
  PASS  rtl          6 of 6 items passed, 142 s
  PASS  sdc          21 of 21 items passed, 144 s
  PASS  power        3 of 3 items passed, 159 s
  PASS  routing      6 of 6 items passed, 161 s
  PASS  macros       11 of 11 items passed, 161 s
  PASS  gatesim      24 of 24 items passed, 190 s
  PASS  ir           2 of 2 items passed, 203 s
  ERROR lvs          11 of 12 items passed, 214 s
          error inside/bbfb_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  PASS  mutants      2 of 2 items passed, 410 s
  PASS  drc          3 of 3 items passed, 1278 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail bbfb_lane: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL bbfb_core (not signed off): 28 passed; failed: lvs, levels; not applicable: frozen, rebuilt, faults, record

The two checks again, with the lane's report of its own sign-off in place
(``--only lvs,levels``, its own output folder)::

  PASS  lvs          11 of 11 items passed, 163 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PARTIAL bbfb_core (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults, record

Every check of the top therefore passed on the 1.1 layout, in two runs, with
setup +0.591 ns (func, slow) and hold +0.096 ns (func, fast), static IR drop
0.48%. That is not a SIGNOFF PASS: no single whole run passed, and the run
was not a clean rebuild. The recorded power fell from 63.2 mW (release_1) to
18.1 mW; the cause was not looked into.

Power of the 1.1 layout, recorded again
----------------------------------------

The power of 18.1 mW recorded above came from the run whose folder held no
report of the lane's sign-off. Sign-off counts each ``bbfb_lane`` with the
power of the lane's own run (its note reads "each bbfb_lane counts with the
11.3 mW of its own run"), so without that report the four lanes were left
out: 18.1 + 4 x 11.3 = 63.3 mW. The clean ``make -k signoff`` of commit
449e010 (both levels rebuilt in an empty ``build/``) reproduced the 1.1
layout's database and DEF byte for byte (ECO run ``core_eco_6``) and failed
only the record check, on that figure::

  FAIL  record       16 of 17 items passed, 0 s
          fail power_mw: 63.299, recorded as 18.091 (within 0.362)
  SIGNOFF FAIL bbfb_core (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

``signoff run signoff/bbfb_core.toml --record -j 8`` in that checkout then
wrote the figures again (power 63.2995 mW, setup +0.590782 ns, hold
+0.096083 ns, including the two tck buffers that the ECO now sizes up)::

  PASS  power        3 of 3 items passed
          note: each bbfb_lane counts with the 11.3 mW of its own run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bbfb_core: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 1.2
-----------

Excerpt of ``signoff run signoff/bbfb_core.toml -j 8 --release`` in the
release run release_4, which ``make -k signoff SIGNOFF_FLAGS=--release``
started in the clean checkout (``runs/release.rst``). Notes are left out.

::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in /var/cache/bbfb-clean8/signoff/bbfb_core
  PASS  antenna      1 of 1 items passed, 64 s
  PASS  electrical   19 of 19 items passed, 122 s
  PASS  slack        42 of 42 items passed, 122 s
  PASS  ir           2 of 2 items passed, 343 s
  PASS  lvs          11 of 11 items passed, 371 s
  PASS  drc          3 of 3 items passed, 406 s
  PASS  mutants      2 of 2 items passed, 534 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bbfb_core: 31 passed; not applicable: frozen, rebuilt, faults

The recorded figures of this layout (``runs/signoff.csv``) are setup
+0.131 ns, hold +0.040 ns, power 63.2 mW, static drop 0.42% (VDD, 5.05 mV at
the host port's registers) and 0.08% (VSS).

Release 1.3
-----------

Excerpt of ``signoff run signoff/bbfb_core.toml -j 8 --release`` in the
release run release_7, which ``make -k signoff SIGNOFF_FLAGS=--release``
started in the clean checkout at 8ee76ea (``runs/release.rst``). Notes are
left out.

::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in /var/cache/bbfb-rel15/signoff/bbfb_core
  PASS  antenna      1 of 1 items passed, 57 s
  PASS  electrical   19 of 19 items passed, 182 s
  PASS  slack        42 of 42 items passed, 183 s
  PASS  ir           2 of 2 items passed, 471 s
  PASS  lvs          11 of 11 items passed, 549 s
  PASS  drc          3 of 3 items passed, 562 s
  PASS  mutants      2 of 2 items passed, 704 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bbfb_core: 31 passed; not applicable: frozen, rebuilt, faults

The recorded figures of this layout (``runs/signoff.csv``, from the whole
sign-off with ``--record`` of the same products) are setup +0.577 ns, hold
+0.111 ns, power 63.25 mW, static drop 0.086% (VDD, 1.03 mV) and 0.075%
(VSS, 0.90 mV).

Release_6, the release run of 1.3 as first tagged, gave SIGNOFF PASS in the
same way, with setup +0.882 ns, hold +0.102 ns, power 63.6 mW and static drop
0.37% (VDD) and 0.14% (VSS).
