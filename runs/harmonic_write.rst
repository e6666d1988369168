HARMONIC write acting from one group
====================================

A write to ``HARMONIC`` has one group from which it acts. For a write whose
address and data are accepted together at the CLK_CFG edge A, with BVALID
launched at the CLK_S edge A+10, that group is sampled from A+7 to A+11
(the interface, "Register map"). Every earlier group is counted, checked for
a marker and read from the table under the old h with the old lock state.
From that group on the counter is unlocked until a marker consistent under
the new h, and rows, marker checks and table entries follow the new h.

The bench run ``+test=harmonic_write`` checks this. Each trial holds back the
kicks from A on and replays them with the group G from which the write acts
set to each of A+7 to A+11; it passes only when one G explains every kick,
and every G that fits leaves the counter in the same state. The trials cover
three cases with every bucket filled and driven and nonzero coefficients:
h = 64 written again on a ring of 64 buckets, h = 1293 written on that ring
with its marker on the group sampled at A+5 (STATUS read after the response),
and h = 65 written on a ring of 65 buckets locked under h = 130, whose table
rows 65 to 129 name other bunches, with the marker at A+7 and at A+5.

Before
------

On the RTL of release 1.4 (commit 91d91c0) the run fails at its first trial::

   acting from A+7: 60 cycles differ, first kick 0 of the group sampled at edge 4826 (row 47): got 0, expected 1329
   BENCH FAIL: test harmonic_write, edge 4901: HARMONIC = 64 accepted at edge A = 4821, BVALID at A+10,
   marker at A+6: no single group from A+7 to A+11 explains the kicks

Run alone, the second case reads STATUS 0x00000403 (locked) after the
response, and the third finds no single G. The register file wrote h and its
strobe at edge A+4. The strobe unlocked the counter at A+5 while the marker
check still used the old h, so a marker consistent under the old h locked it
again at A+6. The rows read three ahead took the new h at A+4 while the row
count took it at A+7, so after a marker at A+7 the next group used table row
65 of the old h as row 1 of the new one.

Fix
---

The slot counter carries h, the write strobe and the programmed flag through
CLK_S registers (``rtl/bbfb_slot_counter.sv``). The read-ahead count steps on
its own, three groups ahead of the row count, and takes the new h at A+5. The
row count takes it at A+8, the marker check at A+9, and the unlock, the
programmed flag and the fill check's abort act at A+10, so every effect
starts with the group sampled at A+10, the edge that launches the response.
The response time is unchanged (five ``cfg_clk`` cycles). The same registers
take the synchronized configuration reset as a synchronous clear, so no
CLK_S register of the counter reads the clear of the CLK_CFG register
``harmonic``.

After
-----

On commit b7e0cae every trial with a marker near G finds G = A+10, and the
run passes in 0.8 s in the simulator's two-state build and in four states.
The other twelve runs pass unchanged. Sign-off's bench allows twelve runs,
so its list takes ``+test=harmonic_write`` in place of ``+test=random
+seed=4``, which ``make tb-verilator`` still runs. With either list sign-off
measured the same coverage (666 of 670 lines, 216 of 218 branches).

What the run does not see
-------------------------

A history write shows only through later kicks of its bunch, inside each
trial's window of 64 to 200 groups. In the trials without a marker near G
several G fit, and the run checks only that they leave one counter state.
The third case breaks the table rule that a bunch has the same entry in all
four rows, as it must to tell row 65 from row 1.
