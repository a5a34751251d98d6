===========================================
b01: revision B's flow and its first checks
===========================================

Revision B is built with ``make final REVISION=B THREADS=8`` from revision
A's final layout of the main checkout (the layout of run s06), and checked
with ``signoff run signoff/aclr_sem_revb.toml --only
slack,electrical,clocks,frozen``, the clock report, the utilization script,
the pin comparison and ``make views-check REVISION=B``. The figures are from
the flow scripts of commit 69ac067 with the notch strips of the following
commit.

First build
===========

The first build read revision A's scan-stitched netlist and placed it
again. It reached GDS, but the frozen check, which holds revision B to
revision A's final database, failed on 998 logic changes: each revision's
timing repair rebuilds cones of logic (``remap`` cells), so the two final
netlists differed beyond sizes and buffers. The old slew ECO (30% margin)
also strung buffers along two SRAM address nets and left setup at
-1.988 ns (see run e01).

Fixes:

- Revision B reads revision A's final netlist, takes revision A's clock
  tree (1,238 cells) and antenna diodes (33) out, and builds its own tree
  on the same gate copies.
- Every repair of revision B keeps the logic (``set_opt_config
  -keep_logic 1``): it only sizes and buffers.
- The views' check found met2 and met3 wires 0.08 um inside the notch, in
  the 0.5 um strip that the floorplan leaves open on the pin layers for the
  pin placer. Revision B copies its pins, so its pins stage closes the
  strips except within 1 um of the two flag pins.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
   * - Die, utilization over the L
     - (0, 229) to (2,940, 2,840) um, 47.3% (48.4% with taps)
   * - Setup, func and shift at ss (sign-off)
     - +0.712 ns, +6.624 ns
   * - Hold at ss and ff (sign-off)
     - +0.450 ns, +0.093 ns
   * - Clock-pin slew at tt, port skew (sign-off)
     - 137.5 ps, 0.104 ns
   * - ``clk`` insertion and skew at ss (clock report)
     - 3.519 ns, 250 ps (targets 2.5 ns, 250 ps)
   * - Frozen: ports, logic, pin order
     - pass, pass, open (tool row)
   * - Pin comparison with revision A
     - pass: 38 north, 80 west and 2 notch pins identical, 45 south pins
       229 um north at the same x and in order
   * - Hand-off views' checks
     - pass; model port slacks within 34.0 ps of flat timing at ss and
       9.7 ps at ff

Sign-off's frozen check assigns each pin to the nearest edge of the die's
bounding box. ``flag_done`` and ``flag_limit_fail`` sit on the notch's
edges with the same rectangles as in revision A, but once the south edge
moves north the nearest bounding-box edge of each becomes the bottom one::

   fail pin_order: 2 changes: flag_done (was right edge after the corner, is bottom edge after flag_limit_fail),
   flag_limit_fail (was top edge after ring_in_data[14], is bottom edge after rd_valid)

This is listed in signoff/pending as a tool row, with the pin comparison
standing in. The clock report's skew is at its limit (250 ps, counted as
a miss) and the insertion misses as in revision A.
