=================================================
s13: sign-off of the 83.3 MHz grade's two layouts
=================================================

The layouts of run f02's last attempt (spare groups over the whole rows at
225 um, read arcs at 3.2 ns in the layout constraints) were judged with
signoff/aclr_sem_83mhz.toml and signoff/aclr_sem_83mhz_revb.toml (signoff
1.6d, commit 07bc717 for the layouts, the configurations of commit
f68fd38), at four threads each, with ``--record`` and the locked limits
beside them. Revision B's first start stopped at once, because a
``rm -rf`` of its old folder, sent to the background by mistake, was still
running; it ran again from the start. Both ended::

   SIGNOFF PASS aclr_sem_83mhz: 30 passed; not applicable: rebuilt, levels,
     faults, record
   SIGNOFF PASS aclr_sem_83mhz_revb: 30 passed; not applicable: rebuilt,
     levels, faults, record

The record check needs the rows that these runs wrote to runs/signoff.csv
(commit d005e04), so it was not applicable here; the release run r06
judges it and every check again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at ss, func and shift (goal at least +0.3 ns in func)
     - +1.289 ns, +6.350 ns
     - +0.699 ns, +7.043 ns
   * - Hold at ss, tt and ff (goal at least +0.05 ns at ff)
     - +0.416, +0.202, +0.093 ns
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
   * - Cells: synthesis, placed; cell area
     - 45,349, 56,207; 629,364 um2
     - 45,349, 56,090; 623,145 um2
   * - Power at tt on the workload (estimate): total; logic; SRAMs
     - 103.14 mW; 30.37 mW; 72.77 mW (40 mW assumed)
     - 102.98 mW; 30.22 mW; 72.77 mW (40 mW assumed)
   * - Static IR drop
     - 9.8 mV (0.55%)
     - 10.3 mV (0.57%)
   * - DRC, LVS, antennas, router
     - clean (DRC 3 of 3, LVS 11 of 11), 0 router violations
     - clean, 0 router violations
   * - Equivalence with the grade's synthesis; with the RTL
     - pass (6 of 6); 660 of 29,578 compare points by 20,000 random
       cycles
     - pass; 663 of 29,578 by random cycles
   * - Bench (at 12.0 ns by grade/design.json), lines and branches,
       mutants
     - 16 of 16; 99.8%, 98.9%; 90% of all and of control mutants
       (survivors 0, 13 and 29, as in the releases)
     - the same sources
   * - Run time
     - 41 minutes
     - 39 minutes

Own checks of both layouts (``make grade-checks-a``, ``make
grade-checks-b``, at two threads, beside the sign-off runs):

- scan shift through all 16 chains, a broken chain 3 caught;
- the four-state check (``XCHECK PASS``);
- equivalence of the stitched netlist with the grade's RTL;
- the floorplan check, 108 passed and 0 failed in each (B judged against
  its own band from commit 1f00746 on: 46.8% within 45 to 49%);
- utilization 42.5% (A) and 47.6% (B);
- the views' checks (abstract, pin table, SDCs, consistency, Liberty
  against flat timing within 50 ps);
- the SRAM read check, 304 paths, the least 0.281 ns (A) and 0.234 ns (B)
  beyond the allowance and margin, and its test (6 of 6);
- spare distance, 225.9 um (A, 110 groups) and 227.6 um (B, 102 groups);
- every pin as in release 1.3's layout of the same revision, and the
  test (10 of 10);
- B's pins against A's grade on the kept edges, and the test.

The clock report fails on both, as for every release: ``clk`` at ss
3.764 ns and 246 ps in A, 4.019 ns and 358 ps in B, against the plan's
2.5 ns and 250 ps. In B the 307 registers clocked later than 3.90 ns, over
0.13 ns after the mean of 3.763 ns, sit in the accumulator (133), the FFT
(94) and the power unit (80).
