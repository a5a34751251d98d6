================================================================
r03: release 1.1's sign-off and own checks by one make target
================================================================

A clean checkout of commit fdb4f78 (release 1.1 with the proof of mutant
96), in a new session on a freshly laid machine, with the locked limits
beside it and ``HOME``, ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` as the only environment, ran::

   make eco-ring-signoff THREADS=8 ECO_SIGNOFF_ARGS=--release

That one target built release 1.0 of both revisions from scratch, the
patched synthesis and both ECO layouts (10 minutes), then ran both ECO
configurations with ``--release`` side by side at four jobs each, and
meanwhile the reset-crossing test, the proof of mutant 96 and the own
checks of both ECO layouts at two threads. It took 81 minutes in all;
the own checks ended 21 minutes after the two sign-off runs.

Rebuild
=======

The four final DEFs are byte-identical to those of run r02 (a clean
checkout of commit bf56242 in an earlier session)::

   331144360096caf4b845d039caca81b0  build/flow/final/aclr_sem.def           release 1.0, A
   61c89d0e0d1b6e915ae587db5189cdbf  build/flow_b/final/aclr_sem.def         release 1.0, B
   8444fb6c8bedd6861bf6cae72a53397d  build/eco/ring_reset/a/final/aclr_sem.def  release 1.1, A
   439d0f258e6a6ae67bbb88d8c3b8744a  build/eco/ring_reset/b/final/aclr_sem.def  release 1.1, B

and the ECO picture that the build drew, doc/images/aclr_sem_eco.png, is
byte-identical to the committed one.

Verdicts
========

::

   SIGNOFF PASS aclr_sem_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_revb_eco: 31 passed; not applicable: rebuilt, levels, faults

Revision A's run took 50 minutes, B's 50. Every figure that the two runs
read is the same as in run r02: setup func at ss +1.074 ns (A) and
+0.712 ns (B), hold at ff +0.099 and +0.093 ns, clock-pin slew at tt
147.9 and 143.3 ps, port skew 0.164 and 0.104 ns, the frozen figures
(added, removed, moved, nets rerouted: 45, 23, 0, 185 in A and 51, 16, 0,
124 in B, all within the goals), IR drop 9.37 and 9.96 mV, power 97.16
and 98.97 mW, lines and branches 99.8% and 98.9%, and 90% of all and of
the control mutants caught. The record check passed 18 of 18 in both.

The mutation check leaves mutants 0, 13, 29, 96 and 108 alive, as in run
r02: 0 is the FMA's leading-zero mutant, proved equivalent by ``make
mutant-proofs`` (run v03); 96 is proved equivalent by ``make
eco-ring-mutant-proof``, which passed in this run; 13 and 108 are caught
by the unit tests only; 29 has no proof.

The equivalence check's notes are those of run r02: 924 of 29,557 compare
points (the high product bits of FFT stage 3's twiddle multiplier) rest
on 20,000 random cycles, scan outputs are not compared, and only
``scan_en`` at 0 is compared.

The reset-crossing test
=======================

``make eco-ring-test`` in the same run: on release 1.0's sources::

   RING RESET FAIL: 5 of 5 seeds failed, first error at 44541.000 ns: request FIFO wr_count (ring_clk side) changed away from a ring_clk edge and a ring_rst_n fall (last ring_clk edge 44540.000 ns, ring_rst_n fell never, rst_n fell 44541.000 ns)
   eco-ring-test: fails on release 1.0, as it must

and ``RING RESET PASS`` on the patched sources, all five seeds.

Own checks
==========

``make eco-ring-checks-a`` and ``make eco-ring-checks-b`` in the same
run, on the two ECO layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Clock report (``clk`` at ss: latest, skew)
     - fail, as the pending list says: 3.799 ns, 274 ps (plan 2.5 ns,
       250 ps)
     - fail, as the pending list says: 3.519 ns, 250 ps
   * - Utilization
     - pass, 42.2% (36 to 48%)
     - pass, 47.3% (41 to 53%)
   * - Scan shift through all 16 chains
     - pass: 15 clk chains of 616 or 617 flops and the ring_clk chain of
       427; a copy with chain 3 broken fails, as it must
     - pass, the same chains; the broken copy fails
   * - Four-state check of the control outputs after reset
     - pass, all known in 200 cycles
     - pass
   * - Floorplan check
     - 108 passed, 0 failed
     - 108 passed, 0 failed
   * - Views' checks (abstract, SDC, consistency, models against flat
       timing)
     - all passed; models within 9.3 ps at ss and 3.1 ps at ff of flat
       timing (limit 50 ps)
     - all passed; within 34.0 ps at ss and 9.7 ps at ff
   * - Pin comparison with revision A, and its own test
     - not applicable
     - pass (165 pins, every pin as in revision A, south pins in order);
       the test: 9 passed, 0 failed

So both targets ended ``failed: clock-report``, and with them the make
target, which ends ``make eco-ring-signoff: failed: checks-a checks-b``;
every other check of both lists passed.

Release 1.0 views and the sign-off command's tool row
=====================================================

In the same checkout, after the run, ``make final``, ``make views`` and
``make views REVISION=B`` wrote release 1.0's hand-off views (the DEFs
unchanged). Against release 1.1's views: the LEF abstract and pin table
are byte-identical in both revisions; revision B's SDC files are
byte-identical; revision A's differ only in the reference registers of
the port budgets (247 lines for ``clk`` and 77 for ``ring_clk`` in
func, 244 and 78 in shift), and every other line is the same. The timing models'
clock latencies are in doc/integration.rst, section Clocks and resets.

``signoff run signoff/aclr_sem_revb.toml --only frozen`` on release 1.0's
revision B layout of this build (signoff 1.6d) still reads the two notch
pins as moved::

   fail pin_order: 2 changes: flag_done (was right edge after the corner, is bottom edge after flag_limit_fail), flag_limit_fail (was top edge after ring_in_data[14], is bottom edge after rd_valid)

so release 1.0 of revision B stays open on that tool row.

Not run
=======

No gate-level simulation of the reset crossings with routed delays was
run.
