Lane sign-off, release run
==========================

Release 1.5 (release_13)
------------------------

Excerpts of ``signoff run signoff/bbfb_lane.toml -j 8 --release`` (120 MHz)
and ``signoff run signoff/bbfb_lane_130.toml -j 8 --release`` (130 MHz) in
the release run release_13 (``runs/release.rst``), on the lane of
lane_reset_1. The record check compares the figures with those of record_2.
Notes are left out and the log folder is shown as ``build``. The full
reports are build/signoff/bbfb_lane/report.json and
build/signoff/bbfb_lane_130/report.json of that run.

The 120 MHz grade::

  signoff 1.6d: bbfb_lane (block, ihp-sg13g2); logs in build/signoff/bbfb_lane
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    6 of 6 items passed, 13 s
  PASS  placement    3 of 3 items passed, 30 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  antenna      1 of 1 items passed, 47 s
  PASS  equiv        6 of 6 items passed, 71 s
  PASS  crossings    2 of 2 items passed, 81 s
  PASS  macros       7 of 7 items passed, 103 s
  PASS  coverage     3 of 3 items passed, 108 s
  PASS  bench        15 of 15 items passed, 134 s
  PASS  rtl          7 of 7 items passed, 158 s
  PASS  routing      6 of 6 items passed, 181 s
  PASS  parasitics   3 of 3 items passed, 226 s
  PASS  corners      12 of 12 items passed, 226 s
  PASS  slack        30 of 30 items passed, 226 s
  PASS  electrical   19 of 19 items passed, 226 s
  PASS  lvs          10 of 10 items passed, 236 s
  PASS  constrained  19 of 19 items passed, 291 s
  PASS  clocks       10 of 10 items passed, 291 s
  PASS  exceptions   3 of 3 items passed, 291 s
  PASS  sdc          20 of 20 items passed, 291 s
  PASS  gatesim      24 of 24 items passed, 331 s
  PASS  power        3 of 3 items passed, 332 s
  PASS  ir           2 of 2 items passed, 384 s
  PASS  drc          3 of 3 items passed, 393 s
  PASS  mutants      2 of 2 items passed, 415 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=16412
    die_area_um2=9.6466e+05 core_area_um2=9.4382e+05 cell_area_um2=2.8599e+05
    wire_length_um=8.3137e+05 power_mw=11.295 period_ns=8.333
    setup_slack_ns=1.235 hold_slack_ns=0.086075 timed_endpoints=8401
    exceptions=6 excepted_endpoints=0
  SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 130 MHz grade::

  signoff 1.6d: bbfb_lane_130 (block, ihp-sg13g2); logs in build/signoff/bbfb_lane_130
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    6 of 6 items passed, 21 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  crossings    2 of 2 items passed, 41 s
  PASS  antenna      1 of 1 items passed, 42 s
  PASS  placement    3 of 3 items passed, 109 s
  PASS  bench        15 of 15 items passed, 112 s
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  parasitics   3 of 3 items passed, 136 s
  PASS  corners      12 of 12 items passed, 136 s
  PASS  slack        30 of 30 items passed, 136 s
  PASS  electrical   19 of 19 items passed, 136 s
  PASS  routing      6 of 6 items passed, 152 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  macros       7 of 7 items passed, 162 s
  PASS  rtl          7 of 7 items passed, 206 s
  PASS  drc          3 of 3 items passed, 258 s
  PASS  lvs          10 of 10 items passed, 266 s
  PASS  constrained  19 of 19 items passed, 272 s
  PASS  clocks       10 of 10 items passed, 272 s
  PASS  exceptions   3 of 3 items passed, 272 s
  PASS  sdc          20 of 20 items passed, 272 s
  PASS  gatesim      24 of 24 items passed, 303 s
  PASS  power        3 of 3 items passed, 310 s
  PASS  ir           2 of 2 items passed, 360 s
  PASS  mutants      2 of 2 items passed, 374 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=16412
    die_area_um2=9.6466e+05 core_area_um2=9.4382e+05 cell_area_um2=2.8599e+05
    wire_length_um=8.3137e+05 power_mw=12.237 period_ns=7.692
    setup_slack_ns=0.59396 hold_slack_ns=0.086075 timed_endpoints=8401
    exceptions=6 excepted_endpoints=0
  SIGNOFF PASS bbfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.4 (record_1, release_12)
----------------------------------

The release run release_12 (commit b95de20, ``runs/release.rst``) built the
lane again from a clean clone, with its final DEF byte for byte the same, and
signed it off with ``--release``: SIGNOFF PASS at both grades with 30 checks
each, the record check passing, and the figures of the excerpts below (setup
+1.316 and +0.675 ns, hold +0.112 ns, power 11.302 and 12.245 mW).


Excerpts of ``signoff run signoff/bbfb_lane.toml`` (120 MHz) and ``signoff
run signoff/bbfb_lane_130.toml --record`` (130 MHz) in run record_1. Both
sign off the lane's layout of release 1.3, built again from the constraints
that take the period as a parameter. Its final DEF is byte for byte that of
release 1.3 (sha256 243b008f...). The 120 MHz run compared its figures with
those recorded for release 1.3, and its record check passed. The 130 MHz run
wrote its figures, which are in commit c204bcb. Notes are left out. The full
reports are build/signoff/bbfb_lane/report.json and
build/signoff/bbfb_lane_130/report.json of that run.

The 120 MHz grade::

  signoff 1.6d: bbfb_lane (block, ihp-sg13g2); logs in /var/cache/bbfb-main/signoff/bbfb_lane
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    6 of 6 items passed, 17 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  crossings    2 of 2 items passed, 153 s
  PASS  lvs          10 of 10 items passed, 241 s
  PASS  antenna      1 of 1 items passed, 325 s
  PASS  grid         7 of 7 items passed, 330 s
  PASS  routing      6 of 6 items passed, 399 s
  PASS  drc          3 of 3 items passed, 428 s
  PASS  placement    3 of 3 items passed, 438 s
  PASS  parasitics   3 of 3 items passed, 458 s
  PASS  corners      12 of 12 items passed, 459 s
  PASS  electrical   19 of 19 items passed, 459 s
  PASS  slack        36 of 36 items passed, 459 s
  PASS  rtl          7 of 7 items passed, 523 s
  PASS  constrained  19 of 19 items passed, 568 s
  PASS  clocks       10 of 10 items passed, 568 s
  PASS  exceptions   3 of 3 items passed, 568 s
  PASS  sdc          20 of 20 items passed, 568 s
  PASS  macros       7 of 7 items passed, 629 s
  PASS  coverage     3 of 3 items passed, 718 s
  PASS  power        3 of 3 items passed, 751 s
  PASS  bench        15 of 15 items passed, 785 s
  PASS  ir           2 of 2 items passed, 870 s
  PASS  gatesim      24 of 24 items passed, 1011 s
  PASS  mutants      2 of 2 items passed, 1264 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=16306
    die_area_um2=9.6466e+05 core_area_um2=9.4382e+05 cell_area_um2=2.8753e+05
    wire_length_um=8.1754e+05 power_mw=11.302 period_ns=8.333 setup_slack_ns=1.3162
    hold_slack_ns=0.11152 timed_endpoints=8996 exceptions=6 excepted_endpoints=0
  SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 130 MHz grade::

  signoff 1.6d: bbfb_lane_130 (block, ihp-sg13g2); logs in /var/cache/bbfb-main/signoff/bbfb_lane_130
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    6 of 6 items passed, 9 s
  PASS  crossings    2 of 2 items passed, 68 s
  PASS  lvs          10 of 10 items passed, 298 s
  PASS  placement    3 of 3 items passed, 334 s
  PASS  grid         7 of 7 items passed, 350 s
  PASS  power        3 of 3 items passed, 381 s
  PASS  antenna      1 of 1 items passed, 412 s
  PASS  parasitics   3 of 3 items passed, 425 s
  PASS  corners      12 of 12 items passed, 425 s
  PASS  electrical   19 of 19 items passed, 425 s
  PASS  slack        36 of 36 items passed, 425 s
  PASS  drc          3 of 3 items passed, 452 s
  PASS  equiv        6 of 6 items passed, 502 s
  PASS  macros       7 of 7 items passed, 519 s
  PASS  rtl          7 of 7 items passed, 546 s
  PASS  clocks       10 of 10 items passed, 556 s
  PASS  constrained  19 of 19 items passed, 556 s
  PASS  exceptions   3 of 3 items passed, 556 s
  PASS  sdc          20 of 20 items passed, 556 s
  PASS  routing      6 of 6 items passed, 640 s
  PASS  coverage     3 of 3 items passed, 648 s
  PASS  bench        15 of 15 items passed, 661 s
  PASS  ir           2 of 2 items passed, 764 s
  PASS  gatesim      24 of 24 items passed, 921 s
  PASS  mutants      2 of 2 items passed, 1133 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=16306
    die_area_um2=9.6466e+05 core_area_um2=9.4382e+05 cell_area_um2=2.8753e+05
    wire_length_um=8.1754e+05 power_mw=12.245 period_ns=7.692 setup_slack_ns=0.67522
    hold_slack_ns=0.11152 timed_endpoints=8996 exceptions=6 excepted_endpoints=0
  SIGNOFF PASS bbfb_lane_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record


Release 1.3 (release_9)
------------------------

Excerpt of ``signoff run signoff/bbfb_lane.toml -j 8 --release`` in the
release run release_9, which ``make -k signoff SIGNOFF_FLAGS=--release``
started in the checkout of 4a15a2c (a clean clone of 287b084 with an empty
``build/``, its top ECO built again at d4bd85b, and the record of the top).
Notes are left out; the full report is
build/signoff/bbfb_lane/report.json of that run.

::

  signoff 1.6d: bbfb_lane (block, ihp-sg13g2); logs in /var/cache/bbfb-rel18/signoff/bbfb_lane
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    6 of 6 items passed, 11 s
  PASS  grid         7 of 7 items passed, 22 s
  PASS  antenna      1 of 1 items passed, 30 s
  PASS  equiv        6 of 6 items passed, 37 s
  PASS  placement    3 of 3 items passed, 43 s
  PASS  parasitics   3 of 3 items passed, 52 s
  PASS  corners      12 of 12 items passed, 53 s
  PASS  electrical   19 of 19 items passed, 59 s
  PASS  slack        36 of 36 items passed, 59 s
  PASS  bench        15 of 15 items passed, 63 s
  PASS  crossings    2 of 2 items passed, 64 s
  PASS  coverage     3 of 3 items passed, 84 s
  PASS  constrained  19 of 19 items passed, 114 s
  PASS  clocks       10 of 10 items passed, 114 s
  PASS  exceptions   3 of 3 items passed, 114 s
  PASS  sdc          20 of 20 items passed, 114 s
  PASS  routing      6 of 6 items passed, 123 s
  PASS  macros       7 of 7 items passed, 146 s
  PASS  lvs          10 of 10 items passed, 213 s
  PASS  rtl          7 of 7 items passed, 215 s
  PASS  power        3 of 3 items passed, 235 s
  PASS  gatesim      24 of 24 items passed, 267 s
  PASS  drc          3 of 3 items passed, 273 s
  PASS  ir           2 of 2 items passed, 296 s
  PASS  mutants      2 of 2 items passed, 332 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=16306
    die_area_um2=9.6466e+05 core_area_um2=9.4382e+05 cell_area_um2=2.8753e+05
    wire_length_um=8.1754e+05 power_mw=11.302 period_ns=8.333 setup_slack_ns=1.3162
    hold_slack_ns=0.11152 timed_endpoints=8996 exceptions=6 excepted_endpoints=0
  SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 (release_1)
-----------------------

Excerpt of ``signoff run signoff/bbfb_lane.toml -j 8`` in the release run
release_1, which ``make -k signoff`` started in a clean checkout of commit
9574792 with an empty ``build/``. Notes are left out; the full report is
build/signoff/bbfb_lane/report.json of that run.

::

  signoff 1.6d: bbfb_lane (block, ihp-sg13g2); logs in /var/cache/bbfb-clean2/signoff/bbfb_lane
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    6 of 6 items passed, 9 s
  PASS  placement    3 of 3 items passed, 25 s
  PASS  equiv        6 of 6 items passed, 27 s
  PASS  crossings    2 of 2 items passed, 38 s
  PASS  grid         7 of 7 items passed, 48 s
  PASS  antenna      1 of 1 items passed, 83 s
  PASS  macros       7 of 7 items passed, 93 s
  PASS  routing      6 of 6 items passed, 139 s
  PASS  coverage     3 of 3 items passed, 159 s
  PASS  parasitics   3 of 3 items passed, 173 s
  PASS  corners      12 of 12 items passed, 173 s
  PASS  electrical   19 of 19 items passed, 173 s
  PASS  slack        36 of 36 items passed, 173 s
  PASS  power        3 of 3 items passed, 192 s
  PASS  bench        15 of 15 items passed, 224 s
  PASS  rtl          7 of 7 items passed, 254 s
  PASS  exceptions   3 of 3 items passed, 256 s
  PASS  clocks       10 of 10 items passed, 256 s
  PASS  constrained  19 of 19 items passed, 256 s
  PASS  sdc          20 of 20 items passed, 256 s
  PASS  drc          3 of 3 items passed, 286 s
  PASS  gatesim      24 of 24 items passed, 288 s
  PASS  lvs          10 of 10 items passed, 303 s
  PASS  ir           2 of 2 items passed, 312 s
  PASS  mutants      2 of 2 items passed, 351 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_msps=480 bench_cycles=74979 synth_cells=16306
    die_area_um2=9.6466e+05 core_area_um2=9.4382e+05 cell_area_um2=2.8753e+05
    wire_length_um=8.1754e+05 power_mw=11.302 period_ns=8.333 setup_slack_ns=1.3162
    hold_slack_ns=0.11152 timed_endpoints=8996 exceptions=6 excepted_endpoints=0
  SIGNOFF PASS bbfb_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
