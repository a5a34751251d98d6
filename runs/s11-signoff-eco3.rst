==========================================
s11: sign-off of release 1.3's two layouts
==========================================

The layouts of run e04 were judged with signoff/aclr_sem_eco3.toml and
signoff/aclr_sem_revb_eco3.toml (signoff 1.6d), side by side at four
threads each, with ``--record`` and the locked limits beside them, on the
configurations as first written; commit 52ab816 adds them with the
exception described below. Each configuration's frozen table
starts from the same revision's release 1.2 final layout and keeps ports,
pins, pin order, outline, placement and the clock tree. Its goals were
derived from the plan before this run (the configuration gives the
derivation), with the margins of the releases added as goals.

The first runs ended::

   SIGNOFF FAIL aclr_sem_eco3 (not signed off): 29 passed; failed: frozen;
     not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL aclr_sem_revb_eco3 (not signed off): 29 passed; failed: frozen;
     not applicable: rebuilt, levels, faults, record

with ``fail clock_tree: 124 changes: spare_g00_dfrtp_1 (added),
spare_g00_dfxtp_1 (added), ...`` (128 in B). The check counts every new
flop as a sink of the tree, although the spare flops' clock pins are on
their groups' tie nets. The spare flops were listed under the frozen
table's ``except`` with that reason, and ``--only frozen`` then passed on
both layouts (7 of 7 items, ``clock_tree: frozen.except allows 124
changes``). Every other check passed in the first runs, with the figures
below. The record check needs the rows that these runs wrote to
runs/signoff.csv, so it was not applicable here; the release run r05
judges it and every check again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at ss, func and shift (goal at least +0.3 ns in func)
     - +1.074 ns, +6.665 ns
     - +0.712 ns, +6.624 ns
   * - Hold at ss, tt and ff (goal at least +0.05 ns at ff)
     - +0.404, +0.181, +0.099 ns
     - +0.449, +0.188, +0.093 ns
   * - Clock-pin slew at tt (goal at most 142.5 ps)
     - 141.8 ps
     - 137.4 ps
   * - Frozen: cells added, removed, moved; nets rerouted (goals 744 and
       768, 0, 0; 372 and 384)
     - 744, 0, 0; 227
     - 768, 0, 0; 215
   * - Placed cells, cell area
     - 50,158, 613,664 um2
     - 51,420, 618,023 um2
   * - IR drop, power
     - 9.4 mV, 97.20 mW
     - 10.0 mV, 99.02 mW
   * - Equivalence with release 1.2's synthesis; with the RTL
     - 9,681 of 9,681 registers proved; 675 of 29,578 compare points by
       random cycles
     - 9,681 of 9,681; 673 of 29,578
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20 (2 others proved equivalent by the check)
     - the same
   * - DRC, LVS, antennas
     - clean (DRC 3 of 3, LVS 11 of 11)
     - clean
   * - Run time
     - 37 minutes
     - 36 minutes

The power check gives the 744 spare cells of A 4 nW in all, leakage only,
and the 768 of B the same: no spare pin switches on the workload. The
spare flops are not counted among the 9,681 registers.
