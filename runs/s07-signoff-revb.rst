==========================================
s07: revision B's whole sign-off
==========================================

``signoff run signoff/aclr_sem_revb.toml -j 8 --record`` in a clean
checkout of commit e349943 with the locked limits beside it, on the
layouts that ``make signoff REVISION=B THREADS=8`` built there: revision A
first, then revision B from revision A's final netlist and layout. Both
layouts are byte for byte those of runs s06 and b01. runs/signoff.csv
holds this run's figures under ``aclr_sem_revb``.

Verdict::

   SIGNOFF OPEN aclr_sem_revb (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
   OPEN  frozen       2 of 3 items passed
         fail pin_order: 2 changes: flag_done (was right edge after the corner, is bottom edge after flag_limit_fail),
         flag_limit_fail (was top edge after ring_in_data[14], is bottom edge after rd_valid) [open: tool: ...]

Every other check passed, DRC and LVS among them. The frozen check's ports
and logic items passed: revision B has revision A's ports and logic, with
only sizes, buffers, inverter pairs and gate copies different. Its
pin-order item is the tool row of signoff/pending (run b01), and the
project's pin comparison stands in for it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Revision A (s06)
     - Revision B (s07)
   * - Setup, func and shift at ss
     - +1.074 ns, +6.673 ns
     - +0.712 ns, +6.624 ns
   * - Hold at ss and ff
     - +0.405 ns, +0.099 ns
     - +0.450 ns, +0.093 ns
   * - Clock latency and skew (sign-off's figures), port skew
     - 3.46 ns, 0.273 ns, 0.165 ns
     - 3.23 ns, 0.237 ns, 0.104 ns
   * - Worst clock-pin slew at tt (at most 150 ps)
     - 141.7 ps
     - 137.5 ps
   * - Die area, placed cells, cell area
     - 8,349,600 um2, 49,362, 605,038 um2
     - 7,676,340 um2, 50,586, 609,065 um2
   * - IR drop, power
     - 0.52% (9.4 mV), 97.1 mW
     - 0.55% (10.0 mV), 98.9 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
