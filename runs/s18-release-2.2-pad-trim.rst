==================================================
s18: release 2.2's layouts with trimmed SRAM pads
==================================================

Run s16's last layout of revision A missed the SRAM read allowance on 3
of 304 paths, ``u_trace1`` port 1 into ``u_accum.bank_data``, by up to
0.082 ns. The clock tree had padded that port 0.085 ns past its goal,
because the pads come in four cells from 0.16 to 0.53 ns at ss, and no
set of up to three of them lay nearer the goal.

The fix
=======

Commit 751e6a2 keeps the padding and then trims it (flow/cts.tcl). Every
pad of a port alone, and every two of its pads together, try each cell of
a trim list of 13 buffers (``buf``, ``clkbuf`` and ``clkdlybuf4s``,
grade/settings.tcl). The change that brings the port nearest its goal,
while keeping it no more than the tolerance of 0.03 ns short, is kept,
and the search repeats until no change helps. The releases set no lead
and no trim list, so their layouts are unchanged.

Both revisions were built by ``make GRADE=83mhz REVISION=A final
THREADS=4`` (and ``REVISION=B``) from commit 751e6a2's sources, with
only a comment of grade/settings.tcl different. The rebuild at that
commit is compared in run s19.

Results
=======

At ss after the tree, in ns, each port's early arrival goal, its arrival
after padding, and after trimming:

.. list-table::
   :header-rows: 1

   * - Port
     - A goal
     - A padded
     - A trimmed
     - B goal
     - B padded
     - B trimmed
   * - u_coeff clk0
     - 4.096
     - 4.086
     - 4.072
     - 4.475
     - 4.561
     - 4.445
   * - u_coeff clk1
     - 4.080
     - 4.149
     - 4.089
     - 4.539
     - 4.616
     - 4.542
   * - u_delay_hi clk1
     - 4.009
     - 4.035
     - 3.984
     - 4.508
     - 4.568
     - 4.491
   * - u_delay_lo clk1
     - 4.093
     - 4.124
     - 4.064
     - 4.524
     - 4.610
     - 4.494
   * - u_history clk1
     - 4.017
     - 4.039
     - 3.988
     - 4.530
     - 4.590
     - 4.501
   * - u_trace0 clk1
     - 4.005
     - 3.977
     - 3.976
     - 4.495
     - 4.491
     - 4.475
   * - u_trace1 clk1
     - 4.005
     - 4.090
     - 3.976
     - 4.495
     - 4.571
     - 4.469
   * - u_trace2 clk1
     - 4.005
     - 4.063
     - 4.003
     - 4.495
     - 4.488
     - 4.472
   * - u_trace3 clk1
     - 4.005
     - 4.070
     - 4.010
     - 4.495
     - 4.570
     - 4.468

The own checks on the final layouts (``make GRADE=83mhz REVISION=A
CLOCK=75mhz sram-hold-check sram-read-check``, the same for B):

.. list-table::
   :header-rows: 1

   * - Check
     - Run s16, last try, A
     - Run s18, A
     - Run s16, last try, B
     - Run s18, B
   * - SRAM read hold, least spare at ss
     - +0.317
     - +0.299
     - +0.330
     - +0.272
   * - SRAM read hold, least spare at ff
     - +0.057
     - +0.054
     - +0.045
     - +0.025
   * - SRAM reads beyond allowance and margin
     - 3 of 304 short, -0.082
     - +0.129 (``u_coeff``)
     - +0.029
     - +0.015 (``u_trace1``)

The flow's own report of the final stage gave setup at ss +0.229 ns (A)
and +0.115 ns (B) against the layout's constraints, and hold at ff
+0.105 and +0.101 ns. Global routing left 14 (A) and 7 (B) tracks of
overflow against the adjusted met2 capacity, and detailed routing ended
with 0 violations in both.

Revision B's two margins both fell, the ff hold margin from +0.045 to
+0.025 ns and the read spare from +0.029 to +0.015 ns. Its trimmed ports
stand up to 0.03 ns short of their goals, which costs hold, and the read
spare belongs to ``u_trace1``, whose tree and repairs changed with the
new pads; the cause of the read loss was not traced further. Both figures
rest on the typical-only SRAM model and are estimates.
