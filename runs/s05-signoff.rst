========================================
s05: whole sign-off with the new tree
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
commit 2f08c3f, with the locked limits beside it, so that ``lock`` was
judged. It was the first whole run with the gate copies, the inverter
distribution, the ECO stages and decap cells in the fill.

Report lines::

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 396.78 ps (at most 150), u_mapper.worst_point[14][1]$_DFFE_PP_/CLK; 6764 of 9658 pins over
   PASS  drc          3 of 3 items passed, 4633 s
   PASS  lvs          11 of 11 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL aclr_sem (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The slew miss of s04 is gone and fast-corner hold is +0.101 ns (s04:
+0.003 ns). Decap cells in the fill left DRC clean, since and2_0 and
o21ai_0, whose neighbourhood broke npc.2 in s01, are no longer in the
netlist. The die-area goal of the locked limits passes (8,349,600 um2).

Cause of the failure: each gate copy drove its 16 registers directly, and
a clock gate's output edge is slow (0.655 ns at ss, 0.397 ns at tt at the
worst pin). Sign-off holds clock pins at typical to 150 ps. The fix (run
c02, commit 9b9f506) gives each copy of 32 registers leaves that the tree
builder makes with at most 0.22 ns of slew at ss.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - s04
     - s05
   * - Setup, func at ss
     - +0.635 ns
     - +0.685 ns
   * - Hold at ss and ff
     - +0.190 ns, +0.003 ns
     - +0.507 ns, +0.101 ns
   * - Clock-pin slew at tt
     - passed
     - 396.78 ps (at most 150)
   * - Cell area, placed cells
     - 598,766 um2, 50,291
     - 602,497 um2, 50,044
   * - IR drop, power
     - 0.51%, 93.4 mW
     - 0.53% (9.5 mV), 98.7 mW
   * - DRC markers
     - 0
     - 0

The project's checks in the same run: the clock report failed (3.483 ns
and 358 ps at ss), utilization 42.1% passed, and the scan shift passed
through all 16 chains.
