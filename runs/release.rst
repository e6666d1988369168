Release 1.0
===========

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

After the release
-----------------

The release layout reaches up to 0.63 um past the top's outline, because the
core fills the die. A trial after the release (``core_route_11``) inset the
core by one site and one row. Its GDS then lay inside the die, and its whole
sign-off passed, but the port registers came out at 2.741 ns (slow) from
``clk_s`` against a plan of 2.50 ns within 0.15 ns, so ``make
clock-targets-core`` failed. The trial was not kept, and the overhang stays
listed as a weakness in the README and the integration notes.
