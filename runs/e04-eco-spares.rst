=========================================
e04: the ECO of release 1.3, spare groups
=========================================

Release 1.2's layouts held no spare cells, so any logic fix after the base
layers were frozen would have needed new placement and a full mask set.
Release 1.3 adds spare groups to each revision's routed release 1.2 layout
(commit 10b0cc9, ``make eco-spare THREADS=8``). The plan is in *aclr_sem
specification*, section Spare groups; the sign-off of both layouts is run
s11.

The plan
========

scripts/spare_groups.py reads each revision's release 1.2 final DEF. It
puts one group at the logic cell nearest the centroid of each of
``u_ring``, ``u_regs``, ``u_seq``, ``u_accum`` and ``u_mapper``, then adds
groups greedily, each at the place with room (150 free sites within
40 x 16.4 um) that brings most of the remaining logic, in 10 um bins, within
235 um. Groups that the others make redundant are dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Logic cells (placed, without fill, decap and taps)
     - 49,414
     - 50,652
   * - Places with room, of the logic bins on a 20 um grid
     - 2,315 of 3,800
     - 2,499 of 4,071
   * - Groups, and the farthest logic cell from a target
     - 62, 239 um
     - 64, 238 um

A first version of the planner placed a fixed number of groups by
farthest-point seeding and moved each to the middle of what it covered. It
needed about 56 groups for 235 um before the groups were moved to places
with room, and 52 to 60 groups then left cells 285 to 310 um away (run
on revision A's release 1.2 layout, not kept). The greedy cover on places
with room was kept, because it meets the radius by construction.

The ECO
=======

eco/spares/spares.tcl opens the release 1.2 final database at ss, locks
every cell, creates each group's twelve cells side by side at its target
with their inputs tied and the cells and tie nets dont_touch, takes out the
fill and decap within 8 um and a row of them, and legalizes. Only the new
cells can move. It then routes the tie nets incrementally, fills, and
writes the layout under the stage name that the final stage reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Cells added (12 types, one of each a group)
     - 744, 62 of each type
     - 768, 64 of each type
   * - Fill and decap cells taken out, then filled again
     - 2,736
     - 2,837
   * - Group centre to its target after legalization: worst, median
     - 11.7 um, 5.4 um
     - 11.3 um, 5.2 um
   * - Largest group box
     - 39.1 x 13.6 um
     - 48.3 x 13.6 um
   * - Nets changed by the ECO (tie nets)
     - 124
     - 128
   * - Router violations in the first pass over the new cells
     - 249 (met1 spacing and shorts with existing wires over the new
       cells), 0 after three passes
     - 220, 0 after six passes
   * - Antenna violations
     - 0
     - 0
   * - Wire length (sign-off's figure), of it met1
     - 2,722,986 to 2,727,424 um; 804,567 to 807,943 um
     - 2,724,242 to 2,728,721 um; 837,692 to 841,171 um
   * - ECO stage, final stage
     - 15.3 s, 7.2 s
     - 14.0 s, 7.4 s

The router cleared the violations by moving existing met1 wires off the
new cells, which the sign-off command counts as rerouted nets: 227 in A
and 215 in B, of which 124 and 128 are the new tie nets (run s11).

Timing before and after
=======================

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.2 (s10)
     - A, 1.3 (s11)
     - B, 1.2 (s10)
     - B, 1.3 (s11)
   * - Setup, func at ss
     - +1.074 ns
     - +1.074 ns
     - +0.712 ns
     - +0.712 ns
   * - Hold at ss and ff
     - +0.405, +0.099 ns
     - +0.404, +0.099 ns
     - +0.450, +0.093 ns
     - +0.449, +0.093 ns
   * - Clock-pin slew at tt (goal 142.5 ps)
     - 141.7 ps
     - 141.8 ps
     - 137.4 ps
     - 137.4 ps
   * - Power on the workload
     - 97.20 mW
     - 97.20 mW
     - 99.02 mW
     - 99.02 mW

The ECO's own timing at ss, with both corners' ports referred as the flow
refers them, read the same before and after: +0.910 / +0.432 ns in A and
+0.554 / +0.429 ns in B. The clock-pin slew of A rose by 0.1 ps and that
of B did not change; which rerouted wire added the 0.1 ps was not traced.

Distance
========

``make eco-spare-distance`` measures the final layouts: every group holds
its twelve cells, every spare input is on its own group's tie net, no
spare output drives a pin, and the farthest logic cell is 242.7 um from a
group's centre in A (``u_fft.g_stage[3].g_registers.u_stage.delay_line[2][25]``,
120.1 um on average) and 239.5 um in B (a repair buffer, 126.7 um on
average), against 250 um. ``make eco-spare-distance-test`` runs the
check on release 1.2's layout, which has no spare group, and on four
broken copies of revision A's 1.3 DEF (a 100 um limit, a resized spare, an
open spare input, and a spare input on another group's tie net): it fails
on each and passes on the layout itself.

.. image:: ../doc/images/aclr_sem_spares.png
   :width: 480
   :alt: Revision A's 62 spare groups, numbered, over the macros

Revision A's 62 groups, numbered to the right of each, over the macros and
the notch (green marks are the spare cells).

What was not checked here
=========================

The own checks of the 1.3 layouts (scan shift, four-state check, floorplan,
utilization, views, pin comparison) are in runs s11 and r05. The
gate-level reset tests were not run on the 1.3 layouts.
