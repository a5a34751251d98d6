==========================================
r08: release 2.2's sign-off and own checks
==========================================

A clean checkout of commit 50bca90, with the locked limits beside it and
``HOME`` (empty), ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
as the only environment, ran::

   make signoff THREADS=4 GRADE_GATESIM_JOBS=4 GRADE_SIGNOFF_ARGS=--release

That one target built releases 1.0 to 1.3 of both revisions and release
2.2's two layouts from scratch (25 minutes at four threads), signed off
both 75 MHz configurations with ``--release`` side by side at four
threads each, and meanwhile ran every own check of both layouts, the
gate-level reset tests, the read allowance scope of releases 1.0 to 1.3
and the model latency table. The design files of commit 50bca90 are
those of commit 20d7eee; the commits between change documents and run
records.

A first start of the same target, on commit 20d7eee in another clone,
ended during its own checks when a stop of the working build's gate-level
tests, by a process pattern, matched it too. It is not counted.

Rebuild
=======

The final DEFs of all ten layouts are byte-identical to those of runs r07
(releases 1.0 to 1.3) and s18 (release 2.2)::

   331144360096caf4b845d039caca81b0  build/flow/final/aclr_sem.def              release 1.0, A
   61c89d0e0d1b6e915ae587db5189cdbf  build/flow_b/final/aclr_sem.def            release 1.0, B
   8444fb6c8bedd6861bf6cae72a53397d  build/eco/ring_reset/a/final/aclr_sem.def  release 1.1, A
   439d0f258e6a6ae67bbb88d8c3b8744a  build/eco/ring_reset/b/final/aclr_sem.def  release 1.1, B
   b85f2e392653b49f15670ccc2a5c66d7  build/eco/fifo_order/a/final/aclr_sem.def  release 1.2, A
   2446c6f1612b581253b1f338e3a2b84b  build/eco/fifo_order/b/final/aclr_sem.def  release 1.2, B
   ff397f73436ce7c1b68b8781ddcb5d11  build/eco/spares/a/final/aclr_sem.def      release 1.3, A
   ef94da3b2ac7fbda79e42f74a79725c5  build/eco/spares/b/final/aclr_sem.def      release 1.3, B
   84a5918d5683c605b967f66eaebe8a51  build/grade/a/final/aclr_sem.def           release 2.2, A
   56137d66f984df16636cdd500eb15540  build/grade/b/final/aclr_sem.def           release 2.2, B

The floorplan capture check passed in both revisions.

Verdicts
========

::

   SIGNOFF PASS aclr_sem_75mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_75mhz_revb: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: failed: grade-checks-75mhz-a grade-checks-75mhz-b grade-gatesim

The two sign-off runs took 39 minutes (A) and 36 minutes (B), and the
target ended after 7,229 s (120 minutes). Both reports carry ``release: true``. The
lock check compared the locked limits, and the record check passed
against the rows of run s19 (18 of 18 items), so the figures equal run
s19's: setup in func at ss +1.463 ns (A) and +1.410 ns (B), hold at ff
+0.088 and +0.066 ns, power 97.78 and 98.85 mW.

Own checks
==========

At 13.333 ns (``grade-checks-75mhz-a``, ``-b``), at two threads:

- the SRAM read check, 304 paths, the least +0.129 ns (A) and +0.015 ns
  (B) beyond the allowance and margin, and its test 6 of 6;
- the SRAM read hold check, 608 paths, the least +0.299 and +0.054 ns at
  ss and ff in A, +0.272 and +0.025 ns in B, and its test 6 of 6;
- the views (handoff_75mhz): LEF, SDC, consistency and Liberty checks
  passed, the models within 21.3 ps (ss) and 4.6 ps (ff) of flat timing
  in A, 12.6 and 3.9 ps in B;
- scan shift through all 16 chains with a broken chain caught, and the
  four-state check (``XCHECK PASS``);
- the floorplan check, 108 passed and 0 failed in each revision;
- utilization 42.6% (A) and 47.7% (B);
- spare distance, farthest logic cell 228.6 um (A) and 228.0 um (B) from
  a group, none over 250 um;
- every pin as in release 1.3's layout of the same revision, and B's pins
  as in A's on the kept edges, with the comparisons' tests.

The clock report fails, as in every release::

   FAIL clk skew 322 ps over 250 ps       revision A
   FAIL clk insertion 3.792 ns over 2.500 ns
   FAIL clk skew 419 ps over 250 ps       revision B
   FAIL clk insertion 4.216 ns over 2.500 ns

Gate-level reset tests
======================

``grade-gatesim`` at four runs a time::

   grade gatesim: 1606 s in total
   grade gatesim: 25 of 32 runs failed

- All 16 reset-crossing runs fail the timing-check rule, first on
  ``u_response_fifo.wr_index[1]``, as on release 2.0's layouts (run v08),
  with every crossing check passing: 627 of 627 held reads with data, no
  wrong word, no corrupt SPAN[0] or CH_RANGE[1]. Six of them also count
  11 to 33 errors, all ``ring_out_data`` unknown while ``ring_out_valid``
  is low, the kind that run v08 traced to the ring stop's clock gate.
- All 8 write order runs of revision A fail on the test's own condition:
  with the reset 4 ns (ss) and 2 ns (ff) later at the flops that end a
  push, ``rst_n`` reaches them only 0.376 ns (ss) and 0.784 ns (ff) after
  the response FIFO's write pointer, less than the test's 1 ns. Without
  the added delay the pointer's reset comes 3.62 ns (ss) and 1.22 ns (ff)
  after those flops' in this layout, against 2.03 and 0.67 ns in release
  2.0's (run v08). No run found a
  wrong word, a corrupt register or a violation on entry 0, but the late
  order that the test exists to force was not reached.
- Of the 8 write order runs of revision B, 7 pass. B at ff, 12.0 ns,
  phase 10 fails sweep D's rule that CH_RANGE[1] keeps its old value, in
  26 cases, the rule that run v08 found stricter than the specification.

Read allowance scope and model latency
======================================

``release-read-scope`` gave run f03's table for releases 1.0 to 1.3 and
passed its test (4 of 4), and ``grade-latency`` wrote the timing models'
clock latency against release 1.3's for both revisions and corners.

Outcome
=======

Release 2.2 is signed off in both revisions by the sign-off command:
``SIGNOFF PASS`` with ``--release`` for aclr_sem_75mhz and
aclr_sem_75mhz_revb from a clean checkout of commit 50bca90, tagged
``v2.2``. The target's list of failed own checks names the clock report
(the plan's targets, pending row clock_report) and the gate-level tests
(pending row gate_reset), including revision A's write order runs, which
did not reach the late reset that they test (run v09 reaches it with
6 ns added). Every other own check passed.
