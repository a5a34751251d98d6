============================================================
e03: the ECO of release 1.2, FIFO write order and clock leaf
============================================================

In release 1.1 each FIFO's storage was written at ``wr_count``'s index
bits, which a reset clears asynchronously, so entry 0 stayed whole across a
reset only because the reset reached the flops that end a push 0.24 to
0.79 ns before the write pointer at ff (run v06). Release 1.1's ECO also
hung its 19 registers on the nearest clock leaves, and one leaf of the ring
stop in revision A reached 147.9 ps of clock-pin slew at tt against the
150 ps bar. Release 1.2 removes both, as an ECO on each revision's routed
release 1.1 layout. The tests of the change are in run v07, the sign-off
in run s10.

The change
==========

The patch (eco/fifo_order/rtl.patch, applied to release 1.1's sources)
gives each FIFO's write side two registers of its write clock without a
reset: ``wr_index``, the storage address, and ``wr_full``, which now also
drives the FIFO's full output. At every edge they load what the pointers
hold after the edge, with the full flag taking the read pointer as the last
synchronizer stage held it before the edge (*aclr_sem specification*,
section Clocks, resets and modes). A design review with findings W1 to W5
is in doc/design_review.rst. The patched sources were synthesized as
release 1.1's were (41,334 cells, 29 s).

The plan
========

The plan compares each revision's routed release 1.1 netlist with the new
synthesis by random simulation (scripts/eco_netlist_diff.py, now reading
scan twins, cloned clock gates and repair buffers of a layout). Two
additions kept the change local:

- The release's combinational full flags (``u_ring._0075_`` and
  ``_3196_``) are found by their function and their readers, among them the
  register unit's reply logic, move to the new ``wr_full`` registers.
  Plans without this re-created the register unit's logic behind the flag,
  with 173 to 226 cells added.
- Each new entry decoder drives the root of the buffer tree that the old
  decoder drove. Without this, repair buffered the twelve enable nets
  again: a first attempt added 131 cells, 91 of them buffers, and removed
  55.

Both revisions' plans read: 35 cells added (7 registers), 22 release gates
unread, 142 pin connections, 12 buffer trees kept.

The ECO stages
==============

``make eco-order`` runs, on each revision: the edit (edit.tcl of release
1.1 with the new plan), the clock leaf (eco/fifo_order/clock.tcl), hold
repair at ff, slew and setup repair at ss, and the final stage. The clock
stage moves the 16 ``clk`` registers of both ECOs (12 of release 1.1, 4 of
1.2) from the four leaves that they shared to a ``clkbuf_16`` of their own,
fed from the cluster trunk that fed most of them (``clk_cluster_4_out`` in
A, ``clk_cluster_5_out`` in B) and placed at their centre. A first try with
a ``clkbuf_8`` gave 154 ps (A) and 169 ps (B) at the new leaf in the
flow's own tt timing. The ring stop's ``ring_clk`` registers stay on their
leaves, whose slew is about 113 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A
     - Revision B
   * - edit: cells added, swept; nets rerouted
     - 39, 17; 106
     - 39, 17; 110
   * - clock leaf: cells added; nets rerouted
     - 1; 6
     - 1; 6
   * - hold at ff: cells added
     - 0 (worst hold +0.102 ns in the flow)
     - 0 (+0.102 ns)
   * - slew and setup at ss: cells added
     - 2 ``buf_2``
     - 1 ``buf_2``
   * - routing
     - no violation, no antenna
     - no violation, no antenna

The stage timing of the flow did not move (A: setup +0.910 ns at ss, hold
+0.432 ns; B: +0.554 and +0.468 ns before and after every stage). Every
edit routed clean in the first pass, and both revisions together took
about 4 minutes at 8 threads.

Clock-pin slew
==============

Sign-off's figure (the worst register clock pin at tt), before and after,
from runs r03 and s10:

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Worst leaf in 1.2
   * - A
     - 141.7 ps
     - 147.9 ps (``clknet_0_clk_cluster_4_out``, 40 pins)
     - 141.7 ps
     - ``clknet_0_u_mapper__00049__copy31``, untouched since 1.0
   * - B
     - 137.5 ps
     - 143.3 ps (``clknet_0_clk_cluster_5_out``, 38 pins)
     - 137.4 ps
     - ``clknet_0_u_regs__00004__copy16``, untouched since 1.0

The new leaf itself reads 101 ps (A) and 114 ps (B) in the flow's own tt
timing (eco/fifo_order/leaves.tcl), which reads every leaf 3 to 9 ps slower
than sign-off does. The timing models' ``clk`` latencies move by at most
2 ps and those of ``ring_clk`` by at most 8 ps.

What was not done
=================

- The ring stop's clock gate and the register unit's clock gates keep
  enables that a reset can move within their setup time; the reasons are in
  the specification.
- The ``ring_clk`` registers of both ECOs stay on shared leaves; none of
  those leaves is near the slew bar (113 ps at most in release 1.1).
