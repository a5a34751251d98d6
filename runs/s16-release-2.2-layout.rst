==========================================================
s16: release 2.2's layouts, the SRAM read hold check
==========================================================

Release 2.1 had two faults. The FMA brought an infinite channel
accumulator back to a finite value, and no check compared a register that
captures SRAM read data with the SRAM's next rising edge, after which the
data may change. The first is mended in the RTL (grade/rtl.patch, commit
ed393b4). For the second, a new own check, ``sram-hold-check``
(scripts/sram_hold_timing.tcl and sram_hold_check.py), times every path
from an SRAM's read data on the final layout, one corner a session, at ss
and ff with the releases' OCV. A path passes when the capture register's
latest clock arrival trails the SRAM clock pin's earliest arrival by at
most 0 - t_H - 0.05 ns, with t_H the register's library hold time
(*aclr_sem specification*, section Memories). Both changes need new
layouts, built here by ``make grade THREADS=4`` in this session's build.

The check on the released layouts
=================================

The check was run on every released layout, as rebuilt in this session
(release 2.0's DEFs with the digests of run r06):

.. list-table::
   :header-rows: 1

   * - Layouts
     - Revision A
     - Revision B
   * - Releases 1.0 to 1.3
     - 403 of 608 paths fail; -0.316 ns at ss, -0.173 ns at ff
       (-0.172 ns in 1.3)
     - 344 of 608 fail; -0.299 ns at ss, -0.141 ns at ff
   * - Releases 2.0 and 2.1
     - 607 of 608 fail; -0.327 ns at ss, -0.172 ns at ff
     - 603 of 608 fail; -0.315 ns at ss, -0.171 ns at ff

At ff the registers' library hold is +0.05 to +0.065 ns, so the limit is
-0.011 to -0.015 ns, and the SRAM pins, balanced to the registers' mean,
trail the latest capture register by 0.10 to 0.16 ns once OCV parts the
early and late arrivals. The check's own test, which needs tables that
pass, reports its clean case as failing on release 2.1's layout of A, as
it must.

The mend
========

The clock tree (flow/cts.tcl) gives each SRAM port with read data pads
until its early arrival at ss comes ``sram_clock_lead`` after the latest
late arrival among the registers that capture its data, found from the
timing paths. The releases keep a lead of 0 and build byte for byte; the
first rebuild with the new code and a lead of 0 gave release 2.0's DEF
digests in both revisions. Ports without read data (port 0 of the delay
memories, the history and the trace banks) stay balanced.

Eight layout runs of revision A, and five of B, led to the settings of
release 2.2:

.. list-table::
   :header-rows: 1

   * - Try
     - Settings
     - Result
   * - 1
     - release 2.0's flow, layout at 12.0 ns, lead 0.15 ns
     - A: global routing overflow 24 (limit 10), all on met2 edges over
       the adjusted capacity with free tracks left (GRT-9010), around the
       twiddle ROMs of FFT stage 5
   * - 2
     - as 1, routing-driven placement in A
     - A: overflow 33, worst slack at 12.0 ns -0.467 ns; taken back
   * - 3
     - as 1, overflow limit 40
     - A: the worst slack before detailed routing, -0.304 ns on the read
       paths at 12.0 ns, fell under the flow's floor of -0.3 ns
   * - 4
     - as 3, floor -0.5 ns
     - A: routed clean; read hold check +0.020 ns at ff, read allowance
       +0.294 ns. B: the repairs on the routed layout chased the read
       paths and left ``u_trace3.u_macro/addr1[3]`` 8.1 ns short behind
       33 buffers
   * - 5
     - layout timed at 13.333 ns (constraints/aclr_sem.layout.sdc),
       synthesis at 12.0 ns
     - A: hold check +0.037 ns, read +0.063 ns. B: hold check -0.002 ns
       on four reads of ``u_delay_lo``, whose port got no pad beyond the
       lead (7 ps over its goal)
   * - 6
     - lead 0.22 ns; pads chosen as the set of up to three that reaches
       the goal with the least excess
     - A: hold check +0.066 ns, read +0.016 ns; B: +0.068 ns, +0.011 ns.
       Sign-off of A (run s17) failed clock-pin slew, 151.26 ps at tt on 7 pins of
       one leaf that reached registers 460 um apart (limit 150 ps, goal
       142.5 ps)
   * - 7
     - tree builder's clock-pin slew 0.20 ns at ss (0.22 ns before)
     - largest pin slew at ss 0.210 ns (A), 0.204 ns (B). A: read check
       -0.018 ns on ``u_trace0``, whose pads came 0.11 ns over the goal
       after a second round. B passes
   * - 8
     - pads stop within 0.03 ns of the goal
     - below

The ff corner binds. A lead at ss gives about a third of itself at ff,
because the pads' delay falls more from ss to ff than the tree's, and the
routed layout differs from the placement estimate by up to 0.04 ns. Each
ns of lead costs the read paths as much at ss. Timing the layout at the
product's 13.333 ns, which the 83.3 MHz grade no longer shares, keeps the
repairs from chasing read paths that can only meet 12.0 ns by giving up
the hold relation.

Result
======

Try 8 (final DEFs: A 6fc3cd92…, B 35f58290…):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - SRAM read hold check, least spare at ss and ff
     - +0.317 ns, +0.057 ns (608 paths pass)
     - +0.330 ns, +0.045 ns (608 paths pass)
   * - SRAM read allowance with 0.3 ns margin, least spare
     - -0.082 ns: 3 of 304 paths, ``u_trace1`` port 1 into
       ``u_accum.bank_data`` [6], [21] and [28], miss
     - +0.029 ns (``u_coeff``), all 304 pass
   * - Worst setup in func at ss with the typical SRAM model
     - +1.255 ns
     - +1.813 ns
   * - Global routing overflow against the adjusted capacity
     - 15
     - 3
   * - Detailed routing violations
     - 0
     - 0

In revision A the pads of ``u_trace1``'s port 1 came 0.085 ns over their
goal, and the read paths into the accumulator, which had 0.03 to 0.07 ns
of spare in tries 5 and 6, took that as a miss. signoff/pending lists it.
Per-port leads, or a pad finer than 0.16 ns for the last step, would
close it; neither was tried.


What was not done
=================

- The lead is one number for every port. Per-port leads would trade the
  hold margin of the trace banks (about 0.1 ns at ff) for read spare,
  which is thinnest there.
- No ECO adds a pad after routing; a port that misses the check needs a
  new layout run.
