==========================================
r01: release runs of both revisions
==========================================

Release 1.0 is signed off by ``signoff run --release``, which also holds
the run's main figures to runs/signoff.csv (the ``record`` check), and so
needs a recorded run of each revision first: s06 for revision A and s07
for revision B.

Revision A
==========

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean checkout of
commit e349943 with the locked limits beside it: the flow from a clean
build, the sign-off command and the project's own checks. The layout is
byte for byte that of run s06.

Verdict::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS aclr_sem: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report
     - FAIL: ``clk`` 3.799 ns and 274 ps at ss (listed in signoff/pending)
   * - Utilization
     - PASS, 42.1%
   * - Scan shift through all 16 chains
     - PASS; the copy with chain 3 broken is caught
   * - Four-state check of the control outputs after reset
     - PASS
   * - Equivalence of the scan-stitched netlist with the RTL
     - PASS
   * - Floorplan and scan targets
     - PASS, 108 items
   * - Hand-off views and their checks
     - PASS: LEF and pin table against the DEF, both SDCs read alone,
       the views' ports, no shape in the notch, and the models' port
       slacks within 9.3 ps (ss) and 3.1 ps (ff) of flat timing

``make signoff`` ended with ``failed: clock-report``.

Revision B
==========

``signoff run signoff/aclr_sem_revb.toml -j 8 --release`` in the clean
checkout of run s07, moved to commit bbe5f44 (which adds revision B's
recorded figures and documents, and changes nothing that the flow reads),
on the layouts that run s07 judged. The project's checks were run there
with ``make ... REVISION=B``.

Verdict::

   PASS  lock, design, size, structure, bench, crossings, coverage, equiv, antenna, grid, parasitics,
         macros, electrical, slack, corners, placement, constrained, clocks, exceptions, sdc, power,
         gatesim, ir, routing, mutants, lvs, rtl
   FAIL  frozen       2 of 3 items passed
         fail pin_order: 2 changes: flag_done (was right edge after the corner, is bottom edge after flag_limit_fail),
         flag_limit_fail (was top edge after ring_in_data[14], is bottom edge after rd_valid) [open: tool: ...]

   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL aclr_sem_revb (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

The release bar admits no open item, so the frozen check's tool row of
signoff/pending, which the whole run s07 reported as open, fails here.
Every other check passed, DRC, LVS and the record of s07 among them. The
release of revision B is not signed off.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report
     - FAIL: ``clk`` 3.519 ns and 250 ps at ss (listed in signoff/pending)
   * - Utilization
     - PASS, 47.3% (48.4% with taps)
   * - Scan shift through all 16 chains
     - PASS; the copy with chain 3 broken is caught
   * - Four-state check of the control outputs after reset
     - PASS
   * - Floorplan and scan targets
     - PASS, 108 items
   * - Hand-off views and their checks
     - PASS, the models' port slacks within 34.0 ps (ss) and 9.7 ps (ff)
       of flat timing
   * - Pin comparison with revision A
     - PASS: north, west and notch pins identical, south pins in order at
       the same x on the new edge
   * - Pin comparison's own test
     - PASS, 9 of 9 damaged copies fail (a pin moved by one track on each
       edge, two south pins swapped, a wrong layer, damaged input)

Open
====

- Revision B is not signed off: the sign-off command's frozen check
  assigns the notch pins to the nearest edge of the die's bounding box and
  reads them as moved, while the project's pin comparison shows them
  unchanged (tool row in signoff/pending).
- The plan's clock-tree targets are missed in both revisions (run c02).
- Revision B's release run ends ``SIGNOFF FAIL`` on that one check.
