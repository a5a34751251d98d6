===================================================
s12: first sign-off of the 83.3 MHz grade's layouts
===================================================

The layouts of run f02's attempt 3 (spare groups planned at 235 um over the
logic, read arcs assigned 3.0 ns in the layout constraints) were judged
with signoff/aclr_sem_83mhz.toml and signoff/aclr_sem_83mhz_revb.toml
(signoff 1.6d, commit f68fd38), side by side at four threads each, with
``--record`` and the locked limits beside them. A first pair of runs was
lost when the disk filled; the pair below ran again from the start.

Both ended ``SIGNOFF PASS``::

   SIGNOFF PASS aclr_sem_83mhz: 30 passed; not applicable: rebuilt, levels,
     faults, record
   SIGNOFF PASS aclr_sem_83mhz_revb: 30 passed; not applicable: rebuilt,
     levels, faults, record

with setup at ss in func +0.982 ns (A) and +0.414 ns (B), hold at ff
+0.068 and +0.098 ns, clock-pin slew at tt 136.9 and 140.3 ps, and the
frozen check (ports, pins, pin order, outline, met5) passing against
release 1.3's layouts.

The own checks of revision A's layout then found the spare distance check
failing: 4 cells more than 250 um from a group (run f02). Revision B's
checks were stopped when its layout was rebuilt. These layouts were
therefore not released; run s13 signs off the layouts that followed, and
its ``--record`` replaced this run's rows of runs/signoff.csv.

The own spare distance target had piped its report through ``tee``, so
``make`` saw the exit code of ``tee`` and the grade's check list reported
only the clock report as failed. The target now keeps the check's exit
code (``set -o pipefail``). A search of the make files for the same fault
found it in release 1.3's distance target and plan, and in the passing
halves of the reset-crossing and write order tests of releases 1.1 and
1.2 (``make eco-ring-test``, ``make eco-order-test``), whose test scripts
then could not fail the target; each is mended in the same way. Their
failing halves, which run the tests on the releases before each fix,
judged the exit code directly and were not affected.
