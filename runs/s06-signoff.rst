==========================================
s06: revision A signed off
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
commit 9b9f506, with the locked limits beside it. runs/signoff.csv holds
this run's figures (``--record``).

Verdict::

   SIGNOFF PASS aclr_sem: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passed, ``lock`` and the die-area goal
among them. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have
nothing to judge in revision A, and ``record`` is not judged in a run that
records.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - s05
     - s06
   * - Setup, func and shift at ss
     - +0.685 ns, +6.804 ns
     - +1.074 ns, +6.673 ns
   * - Hold at ss and ff
     - +0.507 ns, +0.101 ns
     - +0.405 ns, +0.099 ns
   * - Clock latency and skew (sign-off's figures), port skew
     - 3.12 ns, 0.340 ns, 0.164 ns
     - 3.46 ns, 0.273 ns, 0.165 ns
   * - Worst clock-pin slew at tt (at most 150 ps)
     - 396.8 ps
     - 141.7 ps
   * - Cells after synthesis, placed cells, cell area
     - 41,118, 50,044, 602,497 um2
     - 41,118, 49,362, 605,038 um2
   * - IR drop, power
     - 0.53%, 98.7 mW
     - 0.52% (9.4 mV), 97.1 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The mutation check passed with four survivors (mutants 0, 13, 29 and 108;
see run v03): mutant 0 is proved equivalent by ``make mutant-proofs``,
13 and 108 are caught by the unit tests, and 29 cannot be reached.

The project's own checks in the same run (``make signoff`` ended with
``failed: clock-report``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report
     - FAIL: ``clk`` 3.799 ns and 274 ps at ss against 2.5 ns and 250 ps
       (listed in signoff/pending)
   * - Utilization
     - PASS, 42.1% (36 to 48%)
   * - Scan shift through all 16 chains
     - PASS; the copy with chain 3 broken is caught
   * - Four-state check of the control outputs after reset
     - PASS, six outputs known in all 200 cycles
   * - Equivalence of the scan-stitched netlist with the RTL
     - PASS
   * - Floorplan and scan targets
     - PASS, 108 items

The clock-pin slew passes with 8 ps to spare, the least margin of this
run.
