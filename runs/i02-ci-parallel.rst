=========================================
i02: continuous integration side by side
=========================================

Continuous integration on a clean checkout of 503716b took 1,629 s, over
its 20 minutes, once its testbench, coverage and mutants had moved to the
shipped sources. Every measurement here is a fresh clone under
/var/cache with an empty ``HOME``, on a machine of 15 cores that sign-off
and layout runs shared, so each figure is high by an unknown share.

Before: commit 06e3fd5
======================

Each prerequisite of ``make ci`` as its own ``make TARGET THREADS=8
SIGNOFF_JOBS=8``, in make's order:

.. list-table::
   :header-rows: 1

   * - Target
     - Seconds
   * - model, cases-check, verify, bench-n128
     - 3, 10, 184, 22
   * - place, check-floorplan, check-floorplan-test, equiv, early
       (release 1.0's unpatched sources through detailed placement)
     - 44, 19, 40, 11, 78
   * - grade-early
     - 141
   * - Sum
     - 552

The script left out the reset-crossing test, the proof of mutant 96 and
the write order test, which the release mk files add to ``make ci`` and
which took 146 s in run i01. The checks ran one after another, and
release 1.0's flow checked sources that do not ship.

The fix
=======

- Commit d192868: ``make ci`` runs its checks side by side
  (``make -j`` with each target's output kept together), and drops
  release 1.0's flow. The floorplan check's test now runs on the current
  layout's placement, and the early checks use the 75 MHz configuration.
- Commit b4f2dfb: the release 1.1 and 1.2 tests run as one serial group
  beside the others, after the shipped sources are made, and the current
  layout's sub-make no longer looks at the sources' stamp, so no two jobs
  write one stamp at once.

After
=====

``sh .ci/run`` (``make ci THREADS=8 SIGNOFF_JOBS=8``):

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Seconds
     - Machine
   * - d192868
     - ``ci: every check passed``
     - 665
     - two sign-off runs at six threads and a layout build
   * - b4f2dfb
     - ``ci: every check passed``
     - 558
     - two sign-off runs at six threads and a layout build

The mutation check, at 447 s in the first run, is the longest job, and
its share sets the time. No run on an idle machine was made.
