HARMONIC response after the read-ahead
======================================

The lock run of the top's testbench was extended to lower h from 256 to 64
while the row count stands near 110, and to mark the group one, two or three
groups after BVALID rises. With the marker one group after the response, the
RTL frozen at 27e7fc8 failed.

::

   BENCH FAIL: test lock, edge 138135: kick 0 of the group at edge 138081,
   1 after the marker (RELOCKS 0): got 9, expected -1107

Cause
-----

The register file wrote the new h at the CLK_CFG edge that accepted the
write (CLK_S edge 138077) and raised BVALID two CLK_S edges later. The row
count, at 107 and above the new h, wrapped to 0 for the group at edge 138080,
the first after the response. That group carried a consistent marker and
locked the counter, so the next two groups were eligible. Their table rows
had been read three rows ahead: the row for edge 138081 under the old h (row
110), and the row for edge 138082 with the new h but the old wrap point (row
47). From edge 138083 on the rows were right. The interface requires every
group sampled after the response to use the new h, so both groups were
wrong.

Fix
---

The register file holds the response to an accepted ``HARMONIC`` write for
two more CLK_CFG cycles (``harmonic_wait`` in ``rtl/bbfb_regfile.sv``). BVALID
now rises at the sixth CLK_S edge after the write, after the last group whose
rows were read under the old h. The interface's window of up to four groups
before the response that may already use the new h still holds. The lock run
now marks the group 1, 2 and 3 groups after the response.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lock run, marker after BVALID
     - RTL 27e7fc8
     - RTL e988a02
   * - 1 group
     - fails (above)
     - passes, RELOCKS 1
   * - 2 groups
     - passes
     - passes, RELOCKS 1
   * - 3 groups
     - passes
     - passes, RELOCKS 1

All twelve runs of the top's testbench pass in Verilator and the lock and
host runs pass in the four-state simulator (``tools/sim.mk``). The layout
and sign-off figures that follow this change are those of the release run.
