==============================================
s10: sign-off of release 1.2's two ECO layouts
==============================================

The layouts of run e03 were judged with signoff/aclr_sem_eco2.toml and
signoff/aclr_sem_revb_eco2.toml (signoff 1.6d), side by side at four
threads each, on commit ed5578e with the two configurations that commit
c383811 adds and the locked limits beside it. Each
configuration's frozen table starts from the same revision's release 1.1
final layout, and its goals were derived from the plan before this run
(the configuration gives the derivation).

The first runs ended::

   SIGNOFF FAIL aclr_sem_eco2 (not signed off): 30 passed; failed: record;
     not applicable: rebuilt, levels, faults
   SIGNOFF FAIL aclr_sem_revb_eco2 (not signed off): 30 passed; failed: record;
     not applicable: rebuilt, levels, faults

with ``runs/signoff.csv has no row for aclr_sem_eco2: run once with
--record, and commit it``. Both configurations were then run again with
``--record``, which wrote their rows to runs/signoff.csv:

::

   SIGNOFF PASS aclr_sem_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS aclr_sem_revb_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed in both runs, with the same figures. The record
check needs the committed rows, so these runs count it as not applicable;
the release run r04 judges it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at ss, func and shift
     - +1.074 ns, +6.665 ns
     - +0.712 ns, +6.624 ns
   * - Hold at ss, tt and ff
     - +0.405, +0.181, +0.099 ns
     - +0.450, +0.189, +0.093 ns
   * - Clock-pin slew at tt
     - 141.7 ps
     - 137.4 ps
   * - Frozen: cells added, removed, moved; nets rerouted (goals 72, 22,
       0; 150)
     - 47, 17, 0; 145
     - 48, 17, 0; 133
   * - IR drop, power
     - 9.4 mV, 97.2 mW
     - 10.0 mV, 99.0 mW
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20 (2 others proved equivalent by the check)
     - the same
   * - Run time
     - 35 minutes
     - 34 minutes

The mutation check's survivors are those of release 1.1: 0 (the FMA's
leading-zero count, proved by ``make mutant-proofs``), 13 and 108 (caught
only by unit tests), 29 (unproved) and 96, whose proof ``make
eco-order-test`` now also runs on release 1.2's sources. No mutant of the
FIFO's new lines survived. The equivalence check left 675 (A) and 673 (B)
of 29,578 compare points, FFT stage 3's twiddle products, to 20,000 random
cycles.

The frozen check compared ports, pins, pin order, outline and placement
with each revision's release 1.1 layout and passed; the 17 removed cells are
the old decoders and full comparison that the configuration names.
