===========================================
r04: release 1.2's sign-off and own checks
===========================================

A clean checkout of commit 132e979, with the locked limits beside it and
``HOME``, ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` as the
only environment, ran::

   make eco-order-signoff THREADS=8 ORDER_SIGNOFF_ARGS=--release

That one target built releases 1.0 and 1.1 of both revisions from scratch,
release 1.2's synthesis and both ECO layouts, and the delay files of every
layout (9 minutes). It then ran both release 1.2 configurations with
``--release`` side by side at four jobs each, and meanwhile the write order
test and release 1.1's reset tests on release 1.2's sources, the own checks
of both layouts at two threads, and the gate-level runs one at a time.
It took 93 minutes in all; the gate-level runs ended 48 minutes after the
two sign-off runs.

Rebuild
=======

The final DEFs of releases 1.0 and 1.1 are byte-identical to those of runs
r01 to r03, and release 1.2's to those of runs e03 and s10::

   331144360096caf4b845d039caca81b0  build/flow/final/aclr_sem.def              release 1.0, A
   61c89d0e0d1b6e915ae587db5189cdbf  build/flow_b/final/aclr_sem.def            release 1.0, B
   8444fb6c8bedd6861bf6cae72a53397d  build/eco/ring_reset/a/final/aclr_sem.def  release 1.1, A
   439d0f258e6a6ae67bbb88d8c3b8744a  build/eco/ring_reset/b/final/aclr_sem.def  release 1.1, B
   b85f2e392653b49f15670ccc2a5c66d7  build/eco/fifo_order/a/final/aclr_sem.def  release 1.2, A
   2446c6f1612b581253b1f338e3a2b84b  build/eco/fifo_order/b/final/aclr_sem.def  release 1.2, B

The picture that the build drew, doc/images/aclr_sem_eco2.png, is
byte-identical to the committed one.

Verdicts
========

::

   SIGNOFF PASS aclr_sem_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_revb_eco2: 31 passed; not applicable: rebuilt, levels, faults

Each run took 34 minutes. Every figure is that of run s10: setup func at
ss +1.074 ns (A) and +0.712 ns (B), shift +6.665 and +6.624 ns; hold at
ss, tt and ff +0.405, +0.181 and +0.099 ns (A) and +0.450, +0.189 and
+0.093 ns (B); clock-pin slew at tt 141.7 and 137.4 ps; port skew 0.164
and 0.104 ns; the frozen figures against each revision's release 1.1
layout (added, removed, moved, nets rerouted) 47, 17, 0, 145 in A and 48,
17, 0, 133 in B, within the goals of 72, 22, 0 and 150; IR drop 9.38 and
9.96 mV; power 97.2 and 99.0 mW; lines and branches 99.8% and 98.9%; 90%
of all and of the control mutants caught. The record check passed 18 of 18
in both. The mutation check's survivors are 0, 13, 29, 96 and 108, as in
release 1.1, and the equivalence check left 675 (A) and 673 (B) of 29,578
compare points to random cycles.

Tests and own checks
====================

The write order test failed on release 1.1's sources and passed on release
1.2's, its checks caught the four broken copies and the short push
(``FIFO ORDER MUTANTS PASS``), and on release 1.2's sources the
reset-crossing test passed 26 of 26 runs and the proof of mutant 96 held.

Own checks of both layouts: scan shift through all 16 chains, with a broken
chain caught; the four-state check (``XCHECK PASS``); the floorplan check
(108 passed, 0 failed, in both); utilization (42.2% in A, 47.3% in B);
the views' checks (``make views-check: all passed``); and revision B's pin
comparison with revision A on the 1.2 layouts (``compare_pins: PASS``) and
its test (9 passed, 0 failed). The clock report failed on both, as the
pending list says (``clk`` at ss: 3.799 ns and 275 ps in A, 3.519 ns and
250 ps in B, against the plan's 2.5 ns and 250 ps), so the target ends
``failed: checks-a checks-b`` and, as listed, the gate-level reset test.

The gate-level runs gave the results of run v07 case for case: the sweeps
with a late reset failed on release 1.1 in all four runs (302, 128, 232 and
104 wrong words, 493 s) and passed on release 1.2 in all four (390 s), and
the gate-level reset test failed its timing-check rule on both 1.2 layouts
at both corners, first on ``wr_index``, with every crossing check passing
and 11 errors from the ring stop's clock gate in revision B at ff. The
target therefore ended::

   make eco-order-signoff: failed: checks-a checks-b eco-order-gatesim

The continuous-integration script (``.ci/run``) ended ``ci: every check
passed`` in another clean checkout of commit 132e979 with an empty
``HOME``, in 11 minutes, after the two sign-off runs had ended.
