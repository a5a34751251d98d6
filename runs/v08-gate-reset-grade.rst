========================================================================
v08: gate-level reset tests of release 2.0's layouts (releases 2.0, 2.1)
========================================================================

The releases' gate-level reset tests (``make eco-ring-gatesim`` and
``make eco-order-gatesim``, runs v04, v06 and v07) had never run on
release 2.0's layouts, which release 2.1 signs off at 75 MHz. Their bench
fixes the ``clk`` period at 13.333 ns, its phase of 6.667 ns after each
``ring_clk`` edge and the sweep spans, so the releases' benches stay as
they are and grade/gatesim/ holds a copy with the period, the phase and
the spans as run-time settings. ``make grade-gatesim`` (commit 6115847)
ran it on the final netlists of the grade's build, whose DEFs have
release 2.0's digests, with delay files written from each layout at ss
and ff, one corner a session, by the releases' delay script.

Runs
====

Each layout (A, B) at each corner (slow delays at ss, fast at ff) at:

- 13.333 ns with the releases' phase of 6.667 ns;
- 12.0 ns, where ten ``clk`` periods fill three ``ring_clk`` periods and
  the first ``clk`` edge after a ``ring_clk`` edge comes 2, 6 or 10 ns
  later by that edge's place in the 120 ns cycle. Every case starts on
  the first ``ring_clk`` edge of the cycle, and the runs at phases of 6,
  10 and 2 ns put each of the three there.

That is 16 runs of the reset-crossing test (sweeps A to D, about 3,170
cases each) and 16 of the write order test (sweeps C and D with the reset
made 4.0 ns (ss) or 2.0 ns (ff) later at the flops that end a FIFO push,
about 1,270 cases each). Each used four simulator threads, three runs at
a time; all 32 took 1,787 s. The target's table, with long
verdicts cut short and left-out rows marked ``...``::

   test  layout corner period  phase cases   time  verdict
   reset a      slow   13333   6667  3168   218s  GATE RESET FAIL: $setup on tb_gate_reset.
   reset a      slow   12000   6000  3163   233s  GATE RESET FAIL: $setup on tb_gate_reset.
   ...   (all 16 reset runs: GATE RESET FAIL, the first refused violation as below)
   order a      slow   13333   6667  1271    89s  FIFO ORDER GATE PASS
   order a      slow   12000  10000  1321   106s  FIFO ORDER GATE FAIL: sweep D corrupted SP
   order a      fast   12000  10000  1321   103s  FIFO ORDER GATE FAIL: sweep D corrupted SP
   order b      fast   12000  10000  1321   125s  FIFO ORDER GATE FAIL: sweep D corrupted SP
   ...   (the other 12 order runs: FIFO ORDER GATE PASS)
   grade gatesim: 1787 s in total
   grade gatesim: 19 of 32 runs failed

Reset-crossing test
===================

Every crossing outcome that the releases' test checks holds in all 16
runs:

- sweep A (``rst_n`` across the ``ring_clk`` edge of a held read): 640 of
  640 held reads answered with data, none with an error;
- sweep B (``ring_rst_n`` across the ``clk`` edge that takes a request):
  the write of SPAN[0] whole in every case (627 of 627 at 13.333 ns, 624
  of 624 at 12.0 ns), and the read of it whole in every case;
- sweep C (``rst_n`` across a response push): no wrong word;
- sweep D (``ring_rst_n`` across a request push): SPAN[0] never
  corrupted, no stray register written, every register read back.

Every run fails the test's timing-check rule, which refuses any setup or
hold violation outside the synchronizers. The first refused violation is
in every run on ``u_ring.u_response_fifo.wr_index[1]``, a flop without
a reset, at the ``clk`` edge after ``rst_n`` falls:

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - 13.333 ns
     - 12.0 ns, phase 6
     - 12.0 ns, phase 10
     - 12.0 ns, phase 2
   * - A, ss: violations (on synchronizers), first short by
     - 453 (132), 16 of 448 ps
     - 462 (134), 10 ps
     - 499 (174), 10 ps
     - 462 (134), 10 ps
   * - A, ff
     - 83 (26), 20 of 119 ps
     - 84 (21), 14 ps
     - 92 (29), 14 ps
     - 84 (21), 14 ps
   * - B, ss
     - 519 (130), 86 of 447 ps
     - 515 (133), 13 ps
     - 516 (137), 13 ps
     - 3,669 (133), 110 ps
   * - B, ff
     - 107 (29), 19 of 119 ps
     - 109 (27), 13 ps
     - 119 (37), 13 ps
     - 109 (27), 13 ps

The refused violations fall on the flops that releases 1.1 and 1.2 showed
(run v07): the write sides' ``wr_index`` at the reset edge, the ring
stop's ``pending_error``, the register unit's access registers and clock
gates, the FIFO entry being pushed, and in 11 of the 16 runs on the ring
stop's clock gate ``u_ring.u_gate.u_cell`` in sweep B. In those 11 runs,
and only there, the bench also counts 10 to 33 errors, all of one kind:
``ring_out_data`` unknown while ``ring_out_valid`` is low, behind the
clock gate's unknown output, as releases 1.1 and 1.2 showed once in B at
ff.

B at ss at 12.0 ns with phase 2 has 3,536 refused violations: in almost
every case ``wr_index`` of the response FIFO fails setup 17.2 ns into the
case. The bench asserts both resets 10 ns after the case's first
``ring_clk`` edge, which at this phase is 4 ns before a ``clk`` edge, and
B's slow reset tree brings the change within that flop's 447 ps setup
time. It is the same kind of violation as the rest, a reset falling within
the setup time of an edge of its own domain on a flop whose value is
loaded again, met at the case start rather than in a sweep.

Write order test
================

The reset reached the flops that end a push later than the write pointer
by the test's margin of 1 ns in every run: ``rst_n`` by 1.966 (A, ss),
1.328 (A, ff), 3.479 (B, ss) and 1.881 ns (B, ff); ``ring_rst_n`` by
3.572, 1.843, 3.625 and 1.874 ns. No entry 0 of either FIFO had a
violation, and sweep C gave no wrong word in any run.

Three runs fail, all at 12.0 ns with phase 10 (A at ss and at ff, B at
ff): sweep D finds CH_RANGE[1] written with its new value in 8, 33 and
29 of 689 cases, and the test requires it to keep its old value. The same
counts come from the reset-crossing test's sweep D in the same three
runs, so the later reset at the push's flops does not cause them. In each
run they are the cases in which ``ring_rst_n`` falls 13.2 ns (A, ss),
13.9 ns (A, ff) or 13.7 ns (B, ff) or more after the ``ring_clk`` edge
that pushes CH_RANGE[1], the last coarse step of the sweep and the fine
steps before it. At this phase the register side takes SPAN[0] from entry
0 14.0 ns after that edge (20.0 ns at 13.333 ns), so these resets reach
the ``clk`` side after it has taken entry 0, and the write in entry 1 is
carried out. The specification (section Clocks, resets and modes) lets
a write waiting in the request FIFO be carried out if the ``clk`` domain
takes it within three ``clk`` edges of the reset. The bench of commit 6115847 did not log
when entry 1 is taken. A line added afterwards (commit 58a956e) reports,
for each sweep D case that writes CH_RANGE[1], the ``clk`` edges at which
the register side took requests after the reset fell at the pin. Sweep D
alone, run again with it by grade/gatesim/run_reset.sh ``+sweeps=d`` at
12.0 ns and the 10 ns phase, gave the same counts (8, 33, 29 and, for B
at ss, 0). Every such case reports one of two lines::

   sweep D, case 686 with ring_rst_n at offset 13.166 ns wrote CH_RANGE[1];
     8 requests taken before the reset, then at clk edges 1, 3 after it
   sweep D, case 43 with ring_rst_n at offset 14.492 ns wrote CH_RANGE[1];
     9 requests taken before the reset, then at clk edges 2 after it

the first in all 8 cases of A at ss, 8 of A's 33 at ff and 17 of B's 29
at ff, the second in the rest. Entry 0 is the ninth request of the case,
so either entry 0 is taken at the first edge after the reset and
CH_RANGE[1] at the third, or entry 0 before the reset and CH_RANGE[1] at
the second. Each write of CH_RANGE[1] is thus carried out
within the three ``clk`` edges that the specification allows. The test's
rule, which expects CH_RANGE[1] never to be written, assumes that the
reset reaches the ``clk`` side before entry 0 is taken; it holds at
13.333 ns and at the other two phases, and not for the sweep's latest
resets at this phase. The rule is kept as it is and the three runs are
listed as failing.

What stays open
===============

The gate-level reset test fails its timing-check rule on release 2.0's
layouts as on releases 1.1 and 1.2, in all 16 runs, with every crossing
check passing; the test and its rule are kept as they are. The write order
test fails 3 of 16 runs at 12.0 ns on sweep D's CH_RANGE[1] rule for
resets that fall after entry 0 is taken, where each write is carried out
within the three ``clk`` edges that the specification allows. Both are in
the pending row gate_reset.
