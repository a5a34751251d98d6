===========================================
f02: the 83.3 MHz grade's layouts, by stage
===========================================

The grade's flow (``make grade``) lays out each revision from the grade's
synthesis in the die, rows, macros, signal pins and met5 of release 1.3's
layout of that revision. Each attempt below ran the whole flow at eight
threads, on the working tree that commits 430ace9 and b9f817b then
recorded; the figures are the flow's own (both corners loaded) unless the
tool named is scripts/sram_read_timing.tcl, which times the slow corner
alone with extracted wires as sign-off does. "Read check" is the least
spare of scripts/sram_read_check.py: slack beyond the 3 ns read allowance
and the 0.3 ns margin, negative where a path misses it.

Every attempt's floorplan, power grid and pin stages found the 2,273 rows
(revision A), the 33 met5 straps and the 165 pins equal to release 1.3's.

Attempt 1: synthesis at 12.0 ns, the releases' flow
===================================================

Synthesis at 12.0 ns gave 42,208 cells (9,681 registers); its own
estimate met 12.0 ns by 0.006 ns. Revision A through the clock tree:
setup +0.461 ns, hold at ff +0.098 ns; every class of run f01 closed with
more than 0.47 ns in hand. The read check stood at -0.801 ns:
``u_coeff`` port 0 into ``u_regs.reply_data`` and ``u_trace3`` into
``u_accum.bank_data``. The timer saw these paths at +2.1 ns, so nothing in
the flow worked on them.

Attempt 2: the read allowance in the layout constraints
=======================================================

constraints/aclr_sem_83mhz.layout.sdc, which the layout stages read in
place of the sign-off constraints, assigns every SRAM read arc 3 ns at the
slow corner (``set_assigned_delay``, 3.0 / 1.10 before the SDC's derate on
the macros), and setup repair aims at +0.3 ns. The first run stopped in the
clock tree stage with a division by zero: one cluster of the FFT's clock
gate (``u_fft.u_clock_gate.u_cell``, 104 clusters) kept no register, as
k-means had seeded two clusters on one place. flow/cts.tcl now drops empty
clusters (103 kept); the releases never had one, so their trees do not
change.

Revision A to GDS: the flow's final timing +0.124 ns, all of it on
``u_trace3`` into ``u_accum.bank_data``; with the sign-off constraints the
logic kept +0.819 ns and the read check -0.176 ns (31 paths of ``u_trace3``
and one of ``u_trace1``). The inverters on the long wires from the macros
now took 0.20 ns instead of 0.82 ns. What remained was the bank
multiplexer (``a22o_1`` and ``a221o_1``, 1.0 ns) and the setup time of the
capturing ``sedfxtp_1``, 0.92 ns at ss.

Clocking the SRAMs earlier than the registers would have given the reads
that time, and the write paths into the macros had 3.45 ns to give.
It was not used: a macro's read data stay valid only until just after its
next rising edge, so a register clocked later than the macro could take
the next word, and the timing model has no arc that would show it.

Attempt 3: no flip-flop with an enable pin
==========================================

With ``sky130_fd_sc_hd__edfxtp_1`` barred in synthesis and layout, a
register that loads under an enable becomes a multiplexer before a plain
flip-flop, whose scan twin ``sdfxtp_1`` sets up in 0.43 ns. Synthesis gave
45,357 cells (9,681 registers, 3,149 more cells, area 0.1% less), with
12.0 ns met by 0.06 ns by its estimate.

Revision A to GDS: the flow's timing +0.389 ns after the tree, +0.416 ns
after global routing (overflow 3), +0.447 ns final (with the allowance).
With the sign-off constraints: logic +0.744 ns, read check +0.147 ns
(``u_trace2`` into ``u_accum.bank_data``), every class above +0.74 ns.
This is the layout that run s12 signs off. Its final DEF was made once
more at eight threads after its results had been partly rebuilt at two,
and came out byte for byte the same (md5 c7c7db4e…).

Revision B, first run: global routing stopped with an overflow of 58
(limit 10), all of it in a spot of 60 x 100 um at x = 1,620 to 1,680 um,
y = 740 to 840 um, in the accumulator's channel between the trace rows,
where B's denser placement (46.0% at the floorplan against A's 41.0%) had
packed the accumulator's adder and bank multiplexer. With
``-routability_driven`` added to B's global placement the overflow fell to
1, and setup stood at +0.465 ns after global routing. Revision B to GDS:
the flow's final +0.364 ns; with the sign-off constraints the read check
+0.086 ns (``u_trace1`` into ``u_accum.bank_data``).

Spare groups and the read guard band
====================================

The own checks of attempt 3's layouts (run s12) found the spare distance
check failing: the groups were planned on the detailed placement at
release 1.3's 235 um, over the bins that hold logic cells, and the clock
tree then put a leaf buffer and its pads at each SRAM clock pin, away from
any logic. In A, 4 cells ended more than 250 um from a group (the leaf of
``u_trace1``'s ``clk1`` at 267.0 um, two of its pads, and a repair buffer
at 250.7 um); in B, 9 (up to 369 um, at ``u_trace3``'s and ``u_trace1``'s
``clk1`` on the east edge).

Two changes were tried:

- Groups planned on the layout with its clock tree and placed before
  global routing. The distance would have held, but the routed-layout
  repair of that layout left an SRAM address pin over the slew limit and
  the mapper's FMA at +0.159 ns with the allowance, so the flow stopped in
  the last ECO stage. It was dropped.
- Groups planned on the detailed placement as before, over the logic and
  over the 16 SRAM clock pins (``--cover-pins clk0,clk1``), at 215 um: 70
  groups in A. The distance check passed (217.5 um at most), and every
  logic class kept more than +0.98 ns; but one read, ``u_trace2`` into
  ``u_accum.bank_data[29]``, missed the read check by 0.078 ns. The
  routed-layout repair had put three ``buf_1`` load buffers on it after
  its setup repair, and judged their wires by estimate: the flow saw the
  read at +0.428 ns before the repair and +0.221 ns after it, once
  extracted. A setup repair after the second slew repair found no path
  under its margin, again by estimate, and was dropped.

So the layout constraints now assign each read arc 3.2 ns, a guard band of
0.2 ns on the allowance, and list the layout constraints among the inputs
whose content reruns a stage. With the guard band, revision A's read
check passed (+0.206 ns) and the logic kept +0.740 ns, but an antenna
load buffer that global routing's repair put at ``u_coeff``'s address pins
ended 299.4 um from a group. Covering every SRAM signal pin as well
(``--cover-pins '*'``, 978 pins, 73 groups), an inverter that timing
repair put on a long net at (219, 718) um ended 260.1 um from a group.

Cells that the tree and the repairs add can land anywhere on the rows. The
plan now covers every 10 um bin on a row (``--cover-rows``) at 225 um: a
cell anywhere in a bin lies within 10 um of its centre, and the spare
stage now fails if legalization moves a group more than 15 um, so every
cell placed later is within 250 um of a group by construction.

What was not changed
====================

No RTL change: every class closed with the releases' margins once the
flow worked to the read allowance and the capture registers lost their
enable cells, so no report called for a pipeline register or a split
adder. The clock tree is built as in the releases; its insertion and skew
miss the plan as they did (clock report, run s12).
