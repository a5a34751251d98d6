======================================
r02: release runs of release 1.1
======================================

A clean checkout of commit bf56242 (the ECO of commit 45e5bf4 and a make
target for the ECO layouts' hand-off views), with the locked limits
beside it and an empty ``HOME``, ran ``make eco-ring THREADS=8``: release
1.0 of both revisions from scratch, the patched synthesis and both ECO
layouts, in 17 minutes. Then both ECO configurations ran with
``--release``, side by side at four jobs each, and the project's own
checks of both ECO layouts ran at two threads beside them. The make
rewrote doc/images/aclr_sem_eco.png, which was committed afterwards with
the same bytes; no other file of the checkout changed.

The final DEFs of that build (MD5)::

   331144360096caf4b845d039caca81b0  build/flow/final/aclr_sem.def           release 1.0, A
   61c89d0e0d1b6e915ae587db5189cdbf  build/flow_b/final/aclr_sem.def         release 1.0, B
   8444fb6c8bedd6861bf6cae72a53397d  build/eco/ring_reset/a/final/aclr_sem.def  release 1.1, A
   439d0f258e6a6ae67bbb88d8c3b8744a  build/eco/ring_reset/b/final/aclr_sem.def  release 1.1, B

A clean checkout of commit fdb4f78 in a later session (run r03) built
the same four DEFs, byte for byte, and the same picture.

Verdicts
========

::

   SIGNOFF PASS aclr_sem_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_revb_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed every check: lock, design, size, structure, crossings (7
of 7), equivalence with the patched synthesis (6 of 6), frozen (6 of 6:
ports, pins, pin order, outline, placement and the listed changes), goals
(8 of 8), bench (16 of 16), coverage, mutants, gatesim (24 of 24), slack
(45 of 45), corners, electrical, clocks, constraints, exceptions, SDC,
placement, macros, grid, parasitics, routing (6 of 6), antennas, power,
IR, DRC (3 of 3), LVS (11 of 11), RTL, and the record check (18 of 18),
which compares the run's main figures with the rows of run s08 in
runs/signoff.csv. Revision A's run took 79 minutes and B's 67, with DRC
finishing last in both.

What the checks left out, as their notes say (the same in both runs):

- equivalence: not a full proof; 924 of 29,557 compare points, the high
  product bits of the twiddle multiplier of FFT stage 3
  (``u_fft.g_stage[3].g_twiddle.u_twiddle.imag_imag_high``), rest on
  20,000 random cycles; scan outputs are not compared, and only with
  ``scan_en`` at 0;
- crossings: structure only; Gray coding, pulse widths and data stability
  are left to the bench (the reset-crossing test covers the ring stop);
- the SRAMs are black boxes with typical timing views only, so paths
  through them, their power and the IR drop are estimates;
- power: activity from a run without cell delays, so no glitch power;
- routing: the router's checker skips some LEF58_ENCLOSURE rules; DRC did
  not check density;
- the resets are timed by ``set_max_delay`` alone (12.9 ns), and
  ``other/rst_n`` is listed with a reason, not verified.

Mutants: 90% of all and of the control mutants caught in both runs.
The survivors are mutant 0 (the FMA's leading-zero count, proved
equivalent by ``make mutant-proofs``, run v03), 13 and 108 (clock-gate
enables, caught only by the unit tests), 29 (a saturation that no input
reaches, no proof) and,
new in the patched sources, 96: ``u_ring.u_ring_reset_at_clk.q is never
reset``. That flop's only reader is the clk side's FIFO reset, behind
``clk_hold``, which the same reset sets and the handshake holds for
several clk edges after the reset ends; ``make eco-ring-mutant-proof``
proves both forms of the mutant equivalent to the patched ring stop and
refutes a copy with ``clk_hold`` unset (commit 1e48a6a, run after the
release runs on the same sources).

Figures
=======

Sign-off's readings from the two release runs. Release 1.0's are those of
runs s06 (A) and s07 (B).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup func at ss, tt, ff (ns)
     - +1.074, +4.192, +4.833
     - +0.712, +3.982, +4.805
   * - Setup shift at ss (ns)
     - +6.671
     - +6.617
   * - Hold func at ss, tt, ff (ns)
     - +0.405, +0.181, +0.099
     - +0.450, +0.189, +0.093
   * - Clock-pin slew at tt (limit 150 ps), clock skew
     - 147.9 ps, 273 ps
     - 143.3 ps, 236 ps
   * - Port skew
     - 0.164 ns
     - 0.104 ns
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - 45, 23, 0, 0; 185
     - 51, 16, 0, 0; 124
   * - Goals on those figures
     - at most 64 added, the 23 listed removed, none moved, at most 200
       nets rerouted: pass
     - at most 64, the 16 listed, none, at most 200: pass
   * - Cells placed, cell area
     - 49,384, 605,617 um2
     - 50,621, 609,726 um2
   * - IR drop, power
     - 0.52% (9.37 mV), 97.2 mW
     - 0.55% (9.96 mV), 99.0 mW
   * - Bench, lines and branches, mutants
     - 16 of 16; 99.8%, 98.9%; 90%, 90% of control
     - the same sources, the same figures

Setup, hold and port skew lie within 3 ps of run s08 (the layouts of
commit d6176dc); revision A's are the same to the picosecond. The clock-pin slew at tt rose by 1.2 ps in A
and 0.8 ps in B against s08, and by 6.2 ps in A against release 1.0
(141.7 ps): the new registers hang on existing clock leaves, and the
balanced stitching of commit 45e5bf4 added scan connections. Revision A
now passes that bar by 2.1 ps. Nets rerouted rose from 116 to 185 in A
and 111 to 124 in B for the same reason; the goal is 200.

Own checks
==========

On the same build, beside the release runs, ``make eco-ring-checks-a
THREADS=2`` on revision A: the clock report failed as the pending list
says (``clk`` at ss 3.799 ns and 274 ps against the plan's 2.5 ns and
250 ps); utilization passed (42.2%); the scan shift passed through all 16
chains (15 clk chains of 616 or 617 flops, the ``ring_clk`` chain of
427), and a copy with chain 3 broken failed, as it must; the four-state
check passed; the floorplan check passed 108 items and failed none; the
views' checks all passed (abstract, SDC, consistency, and the models
within 9.3 ps at ss and 3.1 ps at ff of flat timing).

``make eco-ring-checks-b THREADS=2`` was cut off by the end of the
session after its first checks: the clock report failed as the pending
list says (3.519 ns) and the intact scan chains passed; the rest of
revision B's list did not run on this build. Run r03 ran both lists in
full on the same layouts (byte-identical DEFs).

Not run
=======

No gate-level simulation of the reset crossings with routed delays was
run; the sign-off command's gatesim check runs the top-level bench on
the final netlist.
