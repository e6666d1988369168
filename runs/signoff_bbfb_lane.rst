Lane sign-off, whole run
========================

Excerpt of ``signoff run signoff/bbfb_lane.toml -j 8`` at commit 29ef5d6, the
lane's first whole run with the recorded figures in place. Notes are left
out; the full report is build/signoff/bbfb_lane/report.json of that run.

::

  signoff 1.6d: bbfb_lane (block, ihp-sg13g2); logs in /var/cache/bbfb-build/signoff/bbfb_lane
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    6 of 6 items passed, 10 s
  PASS  placement    3 of 3 items passed, 17 s
  PASS  grid         7 of 7 items passed, 20 s
  PASS  antenna      1 of 1 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 49 s
  PASS  bench        15 of 15 items passed, 63 s
  PASS  parasitics   3 of 3 items passed, 72 s
  PASS  crossings    2 of 2 items passed, 73 s
  PASS  corners      12 of 12 items passed, 74 s
  PASS  electrical   19 of 19 items passed, 74 s
  PASS  slack        36 of 36 items passed, 74 s
  PASS  coverage     3 of 3 items passed, 95 s
  PASS  clocks       10 of 10 items passed, 108 s
  PASS  constrained  19 of 19 items passed, 108 s
  PASS  exceptions   3 of 3 items passed, 108 s
  PASS  sdc          20 of 20 items passed, 108 s
  PASS  macros       7 of 7 items passed, 123 s
  PASS  routing      6 of 6 items passed, 132 s
  PASS  rtl          7 of 7 items passed, 158 s
  PASS  power        3 of 3 items passed, 182 s
  PASS  gatesim      24 of 24 items passed, 227 s
  PASS  lvs          10 of 10 items passed, 244 s
  PASS  ir           2 of 2 items passed, 248 s
  PASS  drc          3 of 3 items passed, 293 s
  PASS  mutants      2 of 2 items passed, 297 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_throughput_msps=480 synth_cells=16306 die_area_um2=9.6466e+05
    cell_area_um2=2.8774e+05 power_mw=11.311 period_ns=8.333 setup_slack_ns=1.2373
    hold_slack_ns=0.13762
  SIGNOFF PASS bbfb_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
