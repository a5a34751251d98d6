=============================================
s08: sign-off of release 1.1, both revisions
=============================================

A clean checkout of commit d6176dc, with the locked limits beside it, ran
``make eco-signoff THREADS=8 ECO_SIGNOFF_ARGS=--record`` (the target is
named ``eco-ring-signoff`` from commit a7c0a66 on). It built release 1.0
of both revisions from scratch, the patched synthesis and both ECO
layouts, ran the reset-crossing test, and then both sign-off
configurations side by side at four jobs each. The release 1.0 and ECO
layouts came out byte-identical to those of the working tree (the same
DEF checksums), so the layout is reproducible from the committed files.

The reset-crossing test failed on release 1.0's sources and passed on the
patched ones, as it must::

   RING RESET FAIL: 5 of 5 seeds failed, first error at 44541.000 ns: request FIFO
     wr_count (ring_clk side) changed away from a ring_clk edge and a ring_rst_n fall
   eco-test: fails on release 1.0, as it must
   RING RESET PASS
   eco-test: passes on the patched sources

Verdicts
========

::

   SIGNOFF FAIL aclr_sem_eco (not signed off): 29 passed; failed: routing;
     not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS aclr_sem_revb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed in both: equivalence with the patched synthesis,
the RTL check, crossings (7 of 7), frozen (6 of 6) and the goals on its
figures (8 of 8), bench (16 of 16), coverage, mutants, gatesim, slack,
electrical, corners, power and IR, DRC (3 of 3), LVS (11 of 11) and
antennas.

Revision A's routing check ended in an error, not a fault: the machine
ran out of memory while a picture of the layout was drawn beside the two
sign-off runs, and the kernel stopped one of the routing rule check's
tiles::

   ERROR routing      5 of 6 items passed, 1112 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 429 STEP 6614

The routing check alone, run again on the same build with ``--only
routing --record`` (nothing else running), passed::

   PASS  routing      6 of 6 items passed, 671 s

The release run r02 runs every check again on this build.

The own checks did not run in that target, because the make that ran
them was stopped by a command meant for another build; they were run on
the same clean build afterwards (below).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup func at ss, tt, ff (ns)
     - +1.074, +4.192, +4.833
     - +0.712, +3.981, +4.805
   * - Setup shift at ss (ns)
     - +6.671
     - +6.620
   * - Hold at ss, tt, ff (ns)
     - +0.405, +0.181, +0.099
     - +0.450, +0.189, +0.093
   * - Clock-pin slew at tt, clock skew (sign-off's reading)
     - 146.7 ps, 273 ps
     - 142.5 ps, 237 ps
   * - Port skew
     - 0.164 ns
     - 0.104 ns
   * - Frozen figures: cells added, removed, resized, moved; nets rerouted
     - 34, 24, 0, 0; 116
     - 43, 16, 0, 0; 111
   * - Cells placed, cell area
     - 49,372, 605,512 um2
     - 50,613, 609,638 um2
   * - IR drop, power
     - 0.52% (9.37 mV), 97.2 mW
     - 0.55% (9.96 mV), 99.0 mW

Against release 1.0 (runs s06 and s07) setup, hold, port skew and IR drop
are the same to the picosecond or the tenth of a millivolt; the ECO's
paths run on ``ring_clk`` or end at the FIFOs' clk sides, with slack far
above the worst. The clock-pin slew at tt rose by 5 ps in both revisions
(141.7 to 146.7 ps in A), because the new registers joined existing clock
leaves, which the tree builder had sized for fewer loads; 150 ps is the
limit.

Own checks
==========

On the s08 build, ``make eco-checks-a`` (the name of the time) ran
after the sign-off runs. On revision A the clock report failed as the
pending list says (``clk`` 3.799 ns and 274 ps against the plan's 2.5 ns
and 250 ps), and utilization, the scan shift through all 16 chains (and
the broken chain that it must catch), the four-state check and the views'
checks passed. The floorplan check failed on both layouts: the first
stitching had put each new register behind its nearest flop, so two clk
chains held up to 8 flops more than the shortest, against the check's
bar of one, and the ECO's placed view, which the check reads, counted
the fill's decap cells as logic. Commit 45e5bf4 stitches into the
shortest chains and leaves decap cells out of that view; the release runs
r02 and the own checks there are on the new layouts. The other own checks
of revision B on the s08 layout are not recorded here.
