=================================================================
v06: gate-level reset test, resets across a FIFO push
=================================================================

Each FIFO side's pointers are cleared asynchronously by its own domain's
reset, and the storage (``entry``) has no reset and is written at the
write clock's edge while ``write`` is high. If a reset clears the write
pointer before the push that is under way has ended, that edge writes
entry 0 instead of the entry being pushed. The read side learns of the
reset only some edges later and can take entry 0 in between, so an item
that it had not taken yet would leave corrupted. Neither sweep of run
v04 places a reset at a push, so two sweeps were added to the gate-level
test (commit 7874f75):

- sweep C: two refused STARTs keep the register unit busy while four
  reads queue, so that their answers fill entries 0 to 3 of the response
  FIFO together; packets for another stop hold the answers back, and
  ``rst_n`` falls across the ``clk`` edge that pushes entry 3, 0.5 ns
  coarse over one period and 20 ps fine over 12 ns;
- sweep D: a refused START leaves a SPAN[0] write untaken in entry 0 of
  the request FIFO, and ``ring_rst_n`` falls across the ``ring_clk``
  edge that pushes a CH_RANGE[1] write into entry 1, 1 ns coarse and
  20 ps fine.

Each sweep proves its precondition in a calibration pass by reading the
FIFO pointers; the checks of the swept cases use only the ports and the
timing-check report. A clean checkout of commit 6af79c5 updated to commit
7874f75, with the build of run v04, ran ``make eco-ring-gatesim`` in
608 s.

Results
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Sweep C: held reads with data, with error, wrong words
     - Sweep D: SPAN[0] old, new, corrupted; other registers changed
     - Violations on FIFO entry 0 (sweep C)
   * - 1.0 A
     - ss
     - 0, 2,508, 0
     - 667, 106, 0; 0 (14 cases not read back)
     - 98
   * - 1.0 A
     - ff
     - 0, 2,508, 0
     - 631, 55, 0; 0 (3 not read back)
     - 34
   * - 1.0 B
     - ss
     - 0, 2,508, 0
     - 630, 45, 0; 0 (14 not read back)
     - 0
   * - 1.0 B
     - ff
     - 0, 2,508, 0
     - 665, 22, 0; 0 (2 not read back)
     - 0
   * - 1.1 A
     - ss
     - 627, 1,881, 0
     - 259, 381, 0; 0
     - 0
   * - 1.1 A
     - ff
     - 627, 1,881, 0
     - 214, 426, 0; 0
     - 0
   * - 1.1 B
     - ss
     - 627, 1,881, 0
     - 245, 395, 0; 0
     - 0
   * - 1.1 B
     - ff
     - 627, 1,881, 0
     - 209, 431, 0; 0
     - 0

Release 1.1 returned no wrong word and changed no register wrongly in
either sweep. In every case of sweep C entry 0 left with its data at the
``ring_clk`` edge after the push, and the three later reads got error
responses. The violations that the timing-check rule refuses in the new
sweeps fall on the entry being pushed (``u_response_fifo.entry[3]``,
509 at ss and 286 at ff in A; ``u_request_fifo.entry[1]``, 658 and 355),
which the other side is held from before its three-flop pointer
synchronizer can show it, on the register unit's ``access_*`` flops and
clock gates at the ``clk`` reset, and on ``pending_error`` as in run v04.
The verdict lines of all eight runs are those of run v04, since sweeps A
and B run first.

Release 1.0 of revision A shows the overwrite: 98 setup violations at ss
and 34 at ff on ``u_response_fifo.entry[0]`` in sweep C. Its ports show
only error responses there, because in release 1.0 the ``clk`` reset
clears the ring side's read pointer at once.

Margin
======

That entry 0 stays whole in release 1.1 depends on path delays, not on
the structure: the reset reaches the flops that end the push before it
reaches the write pointer, and nothing constrains that order. The test
measured both arrivals from the reset pins at ff:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``rst_n``: register state, response FIFO write pointer (ns)
     - ``ring_rst_n``: framing and link flops, request FIFO write pointer (ns)
   * - 1.0 A
     - 1.821, 1.920 to 2.119
     - 1.523, 2.045
   * - 1.0 B
     - 1.511, 2.039
     - 1.243, 1.555 to 1.557
   * - 1.1 A
     - 1.821, 2.362 to 2.364
     - 1.525, 1.825 to 1.993
   * - 1.1 B
     - 1.511, 2.296
     - 1.258, 1.502 to 1.669

In release 1.0 of revision A the response FIFO's margin was 0.10 ns and
entry 0 was overwritten; in release 1.1 the smallest margin is 0.24 ns,
on the request FIFO of revision B. A new layout of the ring stop can
change it either way, so the README lists it as open.

A second clock phase
====================

The same eight runs with the ``clk`` edges 11 ns after the ``ring_clk``
edges (``run_all.sh ... +clk_phase_ps=11000``, two at a time, 1,128 s)
gave the same sweep outcomes in release 1.1: every held read of sweep A
answered with data, sweeps B whole, sweep C 627 answers with data, 1,881
errors and no wrong word, sweep D no corrupted register, and no
testbench error in any run. At this phase sweeps A and B gave no
violation outside the synchronizers, so the first refused violations
were those of sweep C at the ``clk`` reset (``u_regs.access_*`` and the
register unit's clock gates). Release 1.0 failed all four runs again,
with 98 and 34 violations on ``u_response_fifo.entry[0]`` in revision A.

Not covered
===========

- Sweep C takes entry 0 only at the first ``ring_clk`` edge after the
  push; the second edge before ``link_up`` falls is not exercised.
- A clean overwrite of entry 0 in sweep D (the CH_RANGE[1] write carried
  out in place of the SPAN[0] write) counts as a legal outcome of the
  register check; the test counts it separately, and it was 0 in every
  run.
- The caveats of run v04 hold: two clock phases only, minimum or maximum
  delays of one corner, and no metastability.
