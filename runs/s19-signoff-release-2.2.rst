=================================================
s19: sign-off of release 2.2's layouts (75 MHz)
=================================================

Run s18's two layouts were judged with signoff/aclr_sem_75mhz.toml and
signoff/aclr_sem_75mhz_revb.toml (signoff 1.6d) at six threads each,
side by side, with ``--record``.

Rebuild
=======

A rebuild of both layouts from commit b4f2dfb's files, in a folder of its
own at four threads, gave final DEFs byte-identical to run s18's, which
differed from that commit only in a comment of grade/settings.tcl::

   84a5918d5683c605b967f66eaebe8a51  build/grade/a/final/aclr_sem.def
   56137d66f984df16636cdd500eb15540  build/grade/b/final/aclr_sem.def

First try
=========

The first pair of runs started before release 1.3's layouts had been
built in this session, so the frozen check of each could not start::

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/eco/spares/a/final/aclr_sem.def
   SIGNOFF FAIL aclr_sem_75mhz (not signed off): 29 passed; failed: frozen

Every other check passed in both. Both configurations were run again in
full once ``make eco-spare`` had built release 1.3.

Second try
==========

::

   PASS  frozen       5 of 5 items passed, 407 s
   PASS  clocks       16 of 16 items passed, 553 s
   SIGNOFF PASS aclr_sem_75mhz: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 550 s
   SIGNOFF PASS aclr_sem_75mhz_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Figures, from the rows that the run wrote into runs/signoff.csv, its IR
drop logs and a run of the clocks and slack checks alone with ``-v`` on
the same files, against release 2.1's (run s15):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 A
     - 2.2 A
     - 2.1 B
     - 2.2 B
   * - Setup at ss in func (goal +0.3 ns)
     - +2.622 ns
     - +1.463 ns
     - +2.032 ns
     - +1.410 ns
   * - Hold at ff (goal +0.05 ns)
     - +0.093 ns
     - +0.088 ns
     - +0.096 ns
     - +0.066 ns
   * - Clock-pin slew at tt (goal 142.5 ps)
     - 137.6 ps
     - 123.5 ps
     - 139.3 ps
     - 125.4 ps
   * - Power at tt on the workload (estimate)
     - 97.11 mW
     - 97.78 mW
     - 96.96 mW
     - 98.85 mW
   * - Static IR drop (estimate)
     - 0.52%
     - 0.48% (8.7 mV)
     - 0.54%
     - 0.52% (9.4 mV)
   * - Cells after synthesis; cell area
     - 45,349; 629,364 um2
     - 45,306; 632,826 um2
     - 45,349; 623,145 um2
     - 45,306; 630,034 um2

Setup is lower than in release 2.1 because each SRAM read now starts
0.22 ns later at ss, and because the layout is timed at 13.333 ns with
the read allowance rather than at 12.0 ns. The tree's 0.20 ns slew at ss
kept the clock-pin slew under the goal that run s17 missed.

The own checks of both revisions (``make grade-checks-75mhz-a`` and
``-b``, at two threads) passed but for the clock report, which misses
the plan's targets as in every release: ``clk`` insertion 3.792 ns and
skew 322 ps at ss in A, 4.216 ns and 419 ps in B, against 2.5 ns and
250 ps.

A run of the equivalence check alone with ``-v`` on the same files
proved every compare point in both revisions, where release 2.0 left 660
(A) and 663 (B) to random cycles::

   pass outputs: 69 of 69 outputs proved equal to the synthesised netlist
   pass registers: 9685 of 9685 registers' next states proved equal to the synthesised netlist
   pass macros: 466 of 466 macro inputs proved equal to the synthesised netlist

Release 1.0's frozen check
==========================

The frozen check of release 1.0's revision B
(``signoff run signoff/aclr_sem_revb.toml --only frozen``), rebuilt in
this session's build at commit 20d7eee, still reports the two notch pins
as moved to the bottom edge (``pin_order: 2 changes``), the tool fault
that signoff/pending lists.
