=====================================================
r06: release 2.0's sign-off and own checks (83.3 MHz)
=====================================================

A clean checkout of commit d005e04, with the locked limits beside it and
``HOME`` (empty), ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
as the only environment, ran::

   make grade-signoff THREADS=8 GRADE_SIGNOFF_ARGS=--release

That one target built releases 1.0 to 1.3 of both revisions and the
grade's two layouts from scratch, ran both grade configurations with
``--release`` side by side, and meanwhile the grade's bench at 12.0 ns and
the own checks of both grade layouts at two threads. It ended after
9,704 s (162 minutes) with ``make grade-signoff: failed: checks-a
checks-b``, the clock report of each revision being the only failing own
check, as in every release. A first run of the same command on an earlier
machine gave the same verdict lines and DEFs; that machine was replaced
before the rest of its log was read, so it is not counted.

Rebuild
=======

The final DEFs of releases 1.0 to 1.3 are byte-identical to those of runs
r01 to r05, and the grade's to those of run s13::

   331144360096caf4b845d039caca81b0  build/flow/final/aclr_sem.def              release 1.0, A
   61c89d0e0d1b6e915ae587db5189cdbf  build/flow_b/final/aclr_sem.def            release 1.0, B
   8444fb6c8bedd6861bf6cae72a53397d  build/eco/ring_reset/a/final/aclr_sem.def  release 1.1, A
   439d0f258e6a6ae67bbb88d8c3b8744a  build/eco/ring_reset/b/final/aclr_sem.def  release 1.1, B
   b85f2e392653b49f15670ccc2a5c66d7  build/eco/fifo_order/a/final/aclr_sem.def  release 1.2, A
   2446c6f1612b581253b1f338e3a2b84b  build/eco/fifo_order/b/final/aclr_sem.def  release 1.2, B
   ff397f73436ce7c1b68b8781ddcb5d11  build/eco/spares/a/final/aclr_sem.def      release 1.3, A
   ef94da3b2ac7fbda79e42f74a79725c5  build/eco/spares/b/final/aclr_sem.def      release 1.3, B
   851b88af0a08a714ff739426c056c856  build/grade/a/final/aclr_sem.def           release 2.0, A
   b8e7dcce78061a8c237595bb9956be01  build/grade/b/final/aclr_sem.def           release 2.0, B

Verdicts
========

::

   SIGNOFF PASS aclr_sem_83mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_83mhz_revb: 31 passed; not applicable: rebuilt, levels, faults

The sign-off runs took 59 (A) and 53 (B) minutes. The record check passed
against the rows of run s13, and the lock check passed. The figures read
from the reports equal run s13's: setup in func at ss +1.289 ns (A) and
+0.699 ns (B), hold at ss +0.415 ns (A); the table of run s13 gives the
rest.

Bench and own checks
====================

- ``grade bench at clk 12.0 ns: 12 runs, 0 failed``;
- scan shift through all 16 chains, a broken chain caught; the four-state
  check (``XCHECK PASS``);
- the floorplan check, 108 passed and 0 failed in each revision;
- utilization 42.5% (A) and 47.6% (B);
- the views' checks, the Liberty models within 18 ps (ss) and 5 ps (ff)
  of flat timing in B;
- the SRAM read check, 304 paths, the least 0.281 ns (A) and 0.234 ns (B)
  beyond the allowance and margin, and its test (6 of 6 in each);
- spare distance: farthest logic cell 225.9 um from a group in A (110
  groups) and 227.6 um in B (102 groups), 0 cells over 250 um;
- every pin as in release 1.3's layout of the same revision, and B's pins
  as in A's grade on the kept edges, with the tests (10 of 10, 9 of 9).

The clock report fails on both revisions, against the plan's 2.5 ns and
250 ps at ss:

::

   clk  slow  9251 registers  3.517  3.624  3.764 ns  246 ps   revision A
   clk  slow  9251 registers  3.661  3.763  4.019 ns  358 ps   revision B

(earliest, mean and latest arrival, skew). The gate-level reset tests
were not run on the grade's layouts.
