=============================================
i01: time of continuous integration by target
=============================================

Continuous integration (``sh .ci/run``, which runs ``make ci THREADS=8
SIGNOFF_JOBS=8``) took 1,969 s (32.8 minutes) for commit 00b590c, over
its 20-minute bound (release notes, release 2.0). This run measures
where the time goes and the time after the fix.

Method
======

Each measurement is a fresh clone of the commit under /var/cache, with
an empty ``HOME`` and no build folder. A script ran each prerequisite of
``make ci``, in make's order, as its own ``make TARGET THREADS=8
SIGNOFF_JOBS=8`` and took its wall time; since every target starts where
the one before it stopped, the times add up to one ``make ci``.

Before: commit 4c369dc
======================

Measured while a sign-off run shared the machine's 15 cores, so each
figure is high by an unknown share:

.. list-table::
   :header-rows: 1

   * - Target
     - Seconds
   * - model, cases-check, verify, bench-n128
     - 5, 10, 158, 21
   * - place, check-floorplan, check-floorplan-test, equiv, early
       (release 1.0 through detailed placement)
     - 50, 19, 38, 13, 98
   * - grade-early
     - 520
   * - eco-ring-test, eco-ring-mutant-proof, eco-order-test
     - 35, 2, 109
   * - Sum
     - 1,078

``grade-early`` was half of it. Its floorplan read release 1.3's final
DEF, so before the grade could place, make routed release 1.0's revision
A and ran the three ECOs of releases 1.1 to 1.3 on it (about 360 s of
those stages in this run), none of which CI checks.

The fix
=======

- Commit 371bdd3: scripts/capture_floorplan.py captures die, core, rows,
  notch, pins and met5 straps from release 1.3's layout of each revision
  into grade/floorplan_a.def and floorplan_b.def, which the grade's
  floorplan stages read. ``floorplan-capture-check`` in a full build
  captures the rebuilt release 1.3 layout again and fails on any
  difference, and the sign-off's frozen check against that layout stays.
- Commit 98c7768: ``grade-early`` no longer builds release 1.3, so no
  release layout goes beyond detailed placement in CI, and the grade's
  sub-make builds only the grade's folder.

After: commit 1c8ef12
=====================

Measured in clone x22 while a gate-level simulation at four threads
shared the machine:

.. list-table::
   :header-rows: 1

   * - Target
     - Seconds
   * - model
     - 3
   * - cases-check
     - 11
   * - verify
     - 179
   * - bench-n128
     - 23
   * - place
     - 53
   * - check-floorplan
     - 23
   * - check-floorplan-test
     - 49
   * - equiv
     - 13
   * - early
     - 82
   * - eco-ring-test
     - 41
   * - eco-ring-mutant-proof
     - 2
   * - eco-order-test
     - 122
   * - grade-early
     - 165
   * - Total
     - 766 (12.8 minutes)

Every target passed. ``grade-early`` fell from 520 s to 165 s, and the
testbench (``verify``) is now the largest share.

The repository's continuous integration then passed on commit 54f1484,
which differs from 1c8ef12 only in a run record, in 754 s (12.6
minutes), within the 20-minute bound. That run reports only its total.

Last: commit 4d4aca1
====================

``sh .ci/run`` on a fresh clone of commit 4d4aca1 (release 2.1's
documents), with an empty ``HOME`` and the machine otherwise idle, ended
``ci: every check passed`` after 785 s (13.1 minutes).
