===========================================
r05: release 1.3's sign-off and own checks
===========================================

A clean checkout of commit bcd8c1f, with the locked limits beside it and
``HOME``, ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` as the
only environment, ran::

   make eco-spare-signoff THREADS=8 SPARE_SIGNOFF_ARGS=--release

That one target built releases 1.0, 1.1 and 1.2 of both revisions from
scratch and release 1.3's two layouts (11 minutes). It then ran both
release 1.3 configurations with ``--release`` side by side at four jobs
each, and meanwhile the distance check, its test, the check of the
committed group tables and the own checks of both layouts at two threads.

A first release run on commit d635166 was stopped after its layouts were
built, because the own views' check of that commit failed on the hand-off
SDC's warning about the spare flops' tied clock pins (run e04's layouts
showed it first). Commit bcd8c1f changes only that check and its test.

Rebuild
=======

The final DEFs of releases 1.0 to 1.2 are byte-identical to those of runs
r01 to r04, and release 1.3's to those of runs e04 and s11::

   331144360096caf4b845d039caca81b0  build/flow/final/aclr_sem.def              release 1.0, A
   61c89d0e0d1b6e915ae587db5189cdbf  build/flow_b/final/aclr_sem.def            release 1.0, B
   8444fb6c8bedd6861bf6cae72a53397d  build/eco/ring_reset/a/final/aclr_sem.def  release 1.1, A
   439d0f258e6a6ae67bbb88d8c3b8744a  build/eco/ring_reset/b/final/aclr_sem.def  release 1.1, B
   b85f2e392653b49f15670ccc2a5c66d7  build/eco/fifo_order/a/final/aclr_sem.def  release 1.2, A
   2446c6f1612b581253b1f338e3a2b84b  build/eco/fifo_order/b/final/aclr_sem.def  release 1.2, B
   ff397f73436ce7c1b68b8781ddcb5d11  build/eco/spares/a/final/aclr_sem.def      release 1.3, A
   ef94da3b2ac7fbda79e42f74a79725c5  build/eco/spares/b/final/aclr_sem.def      release 1.3, B

The picture that the build drew, doc/images/aclr_sem_spares.png, is
byte-identical to the committed one, and the group tables that the check
wrote equal doc/spare_groups_a.rst and doc/spare_groups_b.rst.

Verdicts
========

::

   SIGNOFF PASS aclr_sem_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_revb_eco3: 31 passed; not applicable: rebuilt, levels, faults

The runs took 39 (A) and 38 (B) minutes. Every figure is that of run s11:
setup func at ss +1.074 ns (A) and +0.712 ns (B); hold at ff +0.099 and
+0.093 ns; clock-pin slew at tt 141.8 and 137.4 ps; the frozen figures
against each revision's release 1.2 layout (added, removed, moved, nets
rerouted) 744, 0, 0, 227 in A and 768, 0, 0, 215 in B, within the goals
of 744, 0, 0, 372 and 768, 0, 0, 384; IR drop 9.38 and 9.96 mV; power
97.20 and 99.02 mW. The record check passed in both, and the frozen check
passed 7 of 7 items with the spare flops excepted from the clock tree
item. The mutation check's survivors are 0, 13, 29, 96 and 108, as in
release 1.2, and the equivalence check with the RTL left 675 (A) and 673
(B) of 29,578 compare points to random cycles.

Tests and own checks
====================

::

   spare distance: farthest logic cell u_fft.g_stage[3].g_registers.u_stage.delay_line[2][25]$_DFF_P_ is 242.7 um
     from group 10 (Manhattan, cell centre to group centre); mean 120.1 um; 0 cells over 250 um
   spare distance: PASS, 62 groups of 12 cells
   spare distance: farthest logic cell max_cap7980 is 239.5 um from group 17 (...); mean 126.7 um; 0 cells over 250 um
   spare distance: PASS, 64 groups of 12 cells
   distance test: PASS, the check fails on every bad layout
   eco-spare-tables-check: the committed tables match both layouts

The own checks of both layouts passed, but for the clock report:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Scan shift through all 16 chains, and a broken chain caught
     - pass
     - pass
   * - Four-state check of the control outputs after reset
     - pass, 200 cycles
     - pass, 200 cycles
   * - Floorplan check
     - 108 passed, 0 failed
     - 108 passed, 0 failed
   * - Utilization over the L
     - 42.3%
     - 47.5%
   * - Views' checks (abstract, pin table, SDC, models against flat
       timing, GDS)
     - pass; the SDC read leaves unclocked only the 124 spare flops'
       clock pins
     - pass; 128 spare flops' clock pins
   * - Revision B's pin comparison with revision A, and its test
     -
     - pass, and its eight broken copies fail
   * - Clock report, ``clk`` at ss against the plan's 2.5 ns and 250 ps
     - fail: 3.800 ns, 275 ps (pending row clock_report)
     - fail: 3.520 ns, 251 ps (pending row clock_report)

The target therefore ended ``make eco-spare-signoff: failed: checks-a
checks-b``, in 66 minutes. The gate-level reset tests were not run on the
1.3 layouts. The views' check test (``make views-check-test``), with its
new case of a scan flop whose clock pin is tied low, was run on revision
A's 1.3 views outside this run and passed 22 of 22 items.
