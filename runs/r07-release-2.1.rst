======================================================
r07: release 2.1's sign-off and own checks (75 MHz)
======================================================

A clean checkout of commit 6115847, with the locked limits beside it and
``HOME`` (empty), ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
as the only environment, ran::

   make signoff THREADS=4 GRADE_GATESIM_JOBS=2 GRADE_SIGNOFF_ARGS=--release

That one target built releases 1.0 to 1.3 of both revisions and release
2.0's two layouts from scratch (21 minutes at four threads), signed off
both 75 MHz configurations with ``--release`` side by side at four
threads each, and meanwhile ran every own check of both layouts at both
clocks, the grade's bench, the gate-level reset tests, the read allowance
scope of releases 1.0 to 1.3 and the model latency table. Then it signed
off both 83.3 MHz configurations with ``--release`` and printed the four
verdicts.

Rebuild
=======

The final DEFs of all ten layouts are byte-identical to those of run r06,
so releases 1.0 to 1.3 still rebuild byte for byte and the grade's
floorplan capture gives release 2.0's layouts::

   331144360096caf4b845d039caca81b0  build/flow/final/aclr_sem.def              release 1.0, A
   61c89d0e0d1b6e915ae587db5189cdbf  build/flow_b/final/aclr_sem.def            release 1.0, B
   8444fb6c8bedd6861bf6cae72a53397d  build/eco/ring_reset/a/final/aclr_sem.def  release 1.1, A
   439d0f258e6a6ae67bbb88d8c3b8744a  build/eco/ring_reset/b/final/aclr_sem.def  release 1.1, B
   b85f2e392653b49f15670ccc2a5c66d7  build/eco/fifo_order/a/final/aclr_sem.def  release 1.2, A
   2446c6f1612b581253b1f338e3a2b84b  build/eco/fifo_order/b/final/aclr_sem.def  release 1.2, B
   ff397f73436ce7c1b68b8781ddcb5d11  build/eco/spares/a/final/aclr_sem.def      release 1.3, A
   ef94da3b2ac7fbda79e42f74a79725c5  build/eco/spares/b/final/aclr_sem.def      release 1.3, B
   851b88af0a08a714ff739426c056c856  build/grade/a/final/aclr_sem.def           releases 2.0 and 2.1, A
   b8e7dcce78061a8c237595bb9956be01  build/grade/b/final/aclr_sem.def           releases 2.0 and 2.1, B

The floorplan capture check passed in both revisions, and the committed
picture of revision A came out unchanged.

Verdicts
========

::

   SIGNOFF PASS aclr_sem_75mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_75mhz_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_83mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_83mhz_revb: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: failed: grade-checks-75mhz-a grade-checks-75mhz-b grade-checks-a grade-checks-b grade-gatesim

The 75 MHz pair took 41 minutes and the 83.3 MHz pair 34; the target
ended after 11,627 s (194 minutes). All four reports carry ``release:
true``. The lock and record checks passed, the record against the rows of
runs s15 (75 MHz) and s13 (83.3 MHz). The 83.3 MHz figures equal run
s13's (setup in func at ss +1.289 and +0.699 ns, hold at ff +0.093 and
+0.096 ns, power 103.14 and 102.98 mW). At 75 MHz they equal run
s15's: setup in func at ss +2.622 ns (A) and +2.032 ns (B), in shift
+6.350 and +7.043 ns; hold at ff +0.093 and +0.096 ns; clock-pin slew at
tt 137.6 and 139.3 ps; power 97.11 and 96.96 mW; IR drop 0.52% and
0.54%.

Own checks
==========

At 13.333 ns (``grade-checks-75mhz-a``, ``-b``) and on the layouts'
files (``grade-checks-a``, ``-b``), at two threads:

- the SRAM read check, 304 paths, the least +0.948 ns (A) and +0.900 ns
  (B) beyond the allowance and margin at 13.333 ns, and +0.281 and
  +0.234 ns at 12.0 ns; its test 6 of 6 at each;
- each final DEF with release 2.0's digest, and the check failing on a
  changed DEF and on a missing digest;
- the views at 13.333 ns (handoff_75mhz) and 12.0 ns: LEF, SDC,
  consistency and Liberty checks passed, the models within 16.0 ps (ss)
  and 6.0 ps (ff) of flat timing in A;
- scan shift through all 16 chains with a broken chain caught, and the
  four-state check (``XCHECK PASS``);
- the floorplan check, 108 passed and 0 failed in each revision;
- utilization 42.5% (A) and 47.6% (B);
- spare distance, farthest logic cell 225.9 um (A) and 227.6 um (B) from
  a group, none over 250 um;
- every pin as in release 1.3's layout of the same revision, and B's pins
  as in A's on the kept edges, with the comparisons' tests;
- the grade's bench at 12.0 ns: ``12 runs, 0 failed``.

The clock report fails at both clocks, as in every release::

   clk  slow  9251 registers  3.517  3.624  3.764 ns  246 ps   revision A
   clk  slow  9251 registers  3.661  3.763  4.019 ns  358 ps   revision B

Gate-level reset tests
======================

``grade-gatesim`` (commit 6115847's bench) gave the verdicts of run v08
in all 32 runs, each verdict file equal to v08's::

   grade gatesim: 2763 s in total
   grade gatesim: 19 of 32 runs failed

Read allowance scope and model latency
======================================

``release-read-scope`` gave run f03's table for releases 1.0 to 1.3 and
passed its test (4 of 4), and ``grade-latency`` the latency table of the
integration notes (section Release 2.1), both equal to the earlier runs.

Outcome
=======

Release 2.1 is signed off in both revisions: ``SIGNOFF PASS`` with
``--release`` for aclr_sem_75mhz and aclr_sem_75mhz_revb from a clean
checkout of commit 6115847, tagged ``v2.1``. Release 2.0's configurations
passed again on the same files. The target's list of failed own checks
names the clock report, which fails in each of the four ``grade-checks``
targets, and the gate-level reset tests (run v08); every other own check
passed.
