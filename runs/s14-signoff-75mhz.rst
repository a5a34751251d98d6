========================================================
s14, s15: sign-off of release 2.0's layouts at 75 MHz
========================================================

Release 2.0's two layouts were rebuilt in this session's build by ``make
grade`` (commit 4c369dc). Their final DEFs have the digests that run r06
recorded (A 851b88af…, B b8e7dcce…). They were judged with
signoff/aclr_sem_75mhz.toml and signoff/aclr_sem_75mhz_revb.toml (signoff
1.6d, configurations of commit 1e481cf): ``clk`` at 13.333 ns by
grade/design_75mhz.json, the releases' constraints
(constraints/aclr_sem.func.sdc and shift.sdc, which matched every object
in the grade's netlist), the frozen check against release 1.3's layouts
with met5, and the releases' margins as goals.

Run s14, at three threads each, passed every check but the record, which
had no rows for the new configurations yet::

   ERROR record  0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for aclr_sem_75mhz: run once
     with --record, and commit it

Run s15 judged the same files again with ``--record``, at four threads
each (36 and 33 minutes), and wrote the rows of commit 1c8ef12::

   SIGNOFF PASS aclr_sem_75mhz: 30 passed; not applicable: rebuilt, levels,
     faults, record
   SIGNOFF PASS aclr_sem_75mhz_revb: 30 passed; not applicable: rebuilt,
     levels, faults, record

Figures of run s15, those of run s14 being the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at ss, func and shift (goal at least +0.3 ns in func)
     - +2.622 ns, +6.350 ns
     - +2.032 ns, +7.043 ns
   * - Hold at ss, tt and ff (goal at least +0.05 ns at ff)
     - +0.415, +0.202, +0.093 ns
     - +0.385, +0.183, +0.096 ns
   * - Clock-pin slew at tt (goal at most 142.5 ps)
     - 137.6 ps
     - 139.3 ps
   * - ``clk`` latency and skew as sign-off gives them
     - 3.454 ns, 256 ps
     - 3.587 ns, 358 ps
   * - Port skew
     - 0.153 ns
     - 0.088 ns
   * - Frozen against release 1.3's layout: ports, pins, pin order,
       outline, met5
     - pass (5 of 5)
     - pass (5 of 5)
   * - Power at tt on the workload (estimate): total; logic; SRAMs
     - 97.11 mW; 27.61 mW; 69.50 mW (40 mW assumed)
     - 96.96 mW; 27.46 mW; 69.50 mW (40 mW assumed)
   * - Static IR drop
     - 9.3 mV (0.52%)
     - 9.8 mV (0.54%)
   * - DRC, LVS, antennas, router
     - clean, 0 violations
     - clean, 0 violations
   * - Bench at 13.333 ns, coverage, mutants
     - 16 of 16; 3 of 3; 90% of all and of control mutants (survivors
       0, 13, 29 and 96, as in release 2.0)
     - the same sources

Setup in func is release 2.0's (run s13) plus 1.333 ns in both
revisions, so the worst paths launch and capture on rising edges. Hold is
that of run s13 to the picosecond, since no hold check depends on the
period. The logic's power falls with the clock, from 30.37 to 27.61 mW in
revision A (ratio 0.909 against 0.900 for the clocks). The SRAMs' modelled
share falls from 32.77 to 29.50 mW, and the 40 mW assumed for them stays.
Beside release 1.3's 97.2 mW (A) and 99.0 mW (B) at the same clock, the
total is 0.1 mW lower in A and 2.0 mW lower in B.

Own checks at 13.333 ns
=======================

``make grade-checks-75mhz-a`` and ``-b`` (commit 98c7768, at two threads,
on the same build):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - SRAM read allowance, 304 paths, least spare beyond the 3 ns
       allowance and the 0.3 ns margin
     - +0.948 ns
     - +0.900 ns
   * - The read check's test (a short path, a missing macro, an
       unreadable table, an empty table, a read delay out of range)
     - 6 passed, 0 failed
     - 6 passed, 0 failed
   * - Views at 13.333 ns: LEF, SDC, consistency and Liberty checks;
       worst model difference against flat timing
     - pass; 16.0 ps at ss, 6.0 ps at ff
     - pass; 17.9 ps at ss, 4.5 ps at ff
   * - Final DEF against release 2.0's digest, and its test
     - pass; the check fails on a changed DEF and a missing digest
     - pass; the same
   * - Clock report, ``clk`` insertion and skew at ss
     - 3.764 ns, 246 ps: misses the plan's 2.5 ns
     - 4.019 ns, 358 ps: misses 2.5 ns and 250 ps

The read allowance spare is run s13's plus 0.667 ns, half of the period
change, as run f03 found for every read path. The checks that read no
clock (scan shift through the 16 chains, the four-state check,
equivalence with the RTL, the floorplan check, utilization, spare
distance and the pin comparisons) were not run again at this clock: they
judge the same files as in run r06, which the digest check shows.

What stays open
===============

The clock report misses the plan's insertion delay in both revisions and
its skew in revision B, as in release 2.0 (pending row clock_report).
Equivalence with the RTL leaves 660 (A) and 663 (B) of 29,578 compare
points to 20,000 random cycles.
