Antenna diodes in the flow's netlists
=====================================

The stock flow writes its routed netlist without the cells that it takes for
physical only, and the antenna diodes (``sg13g2_antennanp``) are among them.
The extracted SPEF still holds the diodes' pins, so the flat timing, which
reads the flow's netlists with that SPEF, left out their pin capacitance. The
lane and the top now write their final netlist (``final.v``, and ``eco.v`` after
the top's ECO) from the final database with ``flow/common/write_netlist.tcl``,
which leaves out the filler cells alone, as the hand-off netlists already did.

Before and after
----------------

Both runs time the layouts of the release run release_1 (release 1.0) with
``make flat-timing`` and the same SPEF files; only the netlists differ. Before:
the flow's netlists of release_1. After: netlists written from the same final
databases (the top's ECO database and the lane's final database) by the
filler-only rule above, which keep 885 diodes in the top and 31 in each lane.

.. list-table:: Flat timing of release 1.0, worst slack in ns
   :header-rows: 1

   * - Mode, corner
     - Figure
     - Without diodes
     - With diodes
   * - func, slow
     - setup / hold
     - +0.546 / +0.171
     - +0.546 / +0.171
   * - func, slow
     - setup across a lane boundary
     - +0.938
     - +0.898
   * - func, fast
     - setup / hold
     - +2.814 / +0.063
     - +2.815 / +0.063
   * - shift, slow
     - setup / hold
     - +2.177 / +0.297
     - +2.174 / +0.297
   * - shift, fast
     - setup / hold
     - +3.359 / +0.091
     - +3.357 / +0.091
   * - every run
     - cells timed
     - 90,186
     - 91,195

The diodes change no worst slack of the block by more than 3 ps. The largest
change is on the reset path into a lane's configuration registers
(``u_clocks.u_rst_cfg_sync.stage2_n`` to ``u_lane1``), whose wire carries
diodes at the lane's edge: 40 ps less setup slack across the lane boundary,
which stays 0.898 ns.

What was not checked
--------------------

The comparison used release 1.0's layouts; release 1.1's flat timing is made
with the diodes from the start. Sign-off reads the layout and its own
extraction, not these netlists, so its figures do not depend on this change.
