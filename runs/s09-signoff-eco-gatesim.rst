======================================================================
s09: release 1.1 by ``make eco-ring-signoff`` with the gate-level test
======================================================================

``make eco-ring-signoff`` now also runs the gate-level reset test (runs
v04 and v06), one run at a time beside the two sign-off runs. A clean
checkout of commit 22d80c1 with the locked limits beside it and ``HOME``,
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` as the only
environment ran::

   make eco-ring-signoff THREADS=8

It took 48 minutes. The four final DEFs are byte-identical to those of
runs r02 and r03 (``3311443600…``, ``61c89d0e0d…``, ``8444fb6c8b…``,
``439d0f258e…`` for release 1.0 A and B and release 1.1 A and B).

Results
=======

::

   SIGNOFF PASS aclr_sem_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_revb_eco: 31 passed; not applicable: rebuilt, levels, faults
   make eco-ring-signoff: failed: checks-a checks-b eco-ring-gatesim

The sign-off figures are those of run r03: setup func at ss +1.074 ns (A)
and +0.712 ns (B), hold at ff +0.099 and +0.093 ns, clock-pin slew at tt
147.9 and 143.3 ps, IR drop 9.37 and 9.96 mV, power 97.2 and 99.0 mW,
and the frozen figures 45, 23, 0, 185 (A) and 51, 16, 0, 124 (B) for
cells added, removed, moved and nets rerouted.

The reset-crossing test failed on release 1.0's sources in all 26 runs
and passed on the patched ones, and the proof of mutant 96 passed. The
own checks of both ECO layouts passed but for the clock report, as the
pending list says (``eco-ring-checks-a: failed: clock-report``, the same
for B). The gate-level reset test took 1,764 s and ended as in run v06:
release 1.0 fails in all four runs, and release 1.1 fails only its
timing-check rule, with every crossing check passing (sweep A 640 of 640
held reads with data, sweeps B whole, sweep C no wrong word, sweep D no
corrupted register).
