Top sign-off, whole run
=======================

Excerpt of ``signoff run signoff/bbfb_core.toml -j 12 --record`` at commit
888b1ef (the run's figures are those recorded by that commit), on the top's ECO
products of run core_eco_1 and the lane of run lane_electrical. Notes are left
out; the full report is build/signoff/bbfb_core/report.json of that run.

::

  signoff 1.6d: bbfb_core (block, ihp-sg13g2); logs in /var/cache/bbfb-build/signoff/bbfb_core
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 7 s
  PASS  antenna      1 of 1 items passed, 30 s
  PASS  grid         7 of 7 items passed, 30 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  crossings    4 of 4 items passed, 45 s
  PASS  equiv        6 of 6 items passed, 46 s
  PASS  parasitics   3 of 3 items passed, 47 s
  PASS  bench        16 of 16 items passed, 47 s
  PASS  slack        42 of 42 items passed, 48 s
  PASS  electrical   19 of 19 items passed, 48 s
  PASS  corners      12 of 12 items passed, 49 s
  PASS  constrained  19 of 19 items passed, 66 s
  PASS  clocks       13 of 13 items passed, 66 s
  PASS  exceptions   3 of 3 items passed, 66 s
  PASS  coverage     3 of 3 items passed, 67 s
  PASS  sdc          21 of 21 items passed, 67 s
  PASS  macros       11 of 11 items passed, 74 s
  PASS  rtl          6 of 6 items passed, 150 s
  PASS  gatesim      24 of 24 items passed, 153 s
  PASS  power        3 of 3 items passed, 162 s
  PASS  routing      6 of 6 items passed, 218 s
  PASS  ir           2 of 2 items passed, 221 s
  PASS  lvs          11 of 11 items passed, 278 s
  PASS  drc          3 of 3 items passed, 297 s
  PASS  mutants      2 of 2 items passed, 342 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bbfb_core: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: bench_throughput_msps=480 synth_cells=11769 die_area_um2=4.8781e+06
    cell_area_um2=2.4811e+05 power_mw=62.903 period_ns=8.333 setup_slack_ns=0.30764
    hold_slack_ns=0.050429 ir_drop_pct=0.630 all_levels_cells=72801
