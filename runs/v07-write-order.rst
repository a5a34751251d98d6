=================================================
v07: tests of the FIFO write order, release 1.2
=================================================

Release 1.2 addresses each FIFO's storage with registers of the write clock
(run e03). The tests below show that release 1.1 depends on the order in
which a reset reaches the pointer and the flops that end a push, and that
release 1.2 does not. They were written from the specification by an
author who did not write the change. The gate-level runs were made by
``make eco-order-gatesim`` on commit 79df338 with the layouts of run e03,
the zero-delay runs on commit ed5578e.

Zero-delay test
===============

``make eco-order-test`` runs eco/fifo_order/tests on the ring stop alone.
A check bound into both FIFOs asserts three rules: the storage's write
address and its full gate change only at the write clock's edge; a word
that the read side shows changes only when it is popped or at the read
side's reset; and every write out of reset goes to the entry that the write
pointer names. The run script takes the address and gate from the FIFO
source itself, ``wr_count``'s index bits and the combinational full flag in
release 1.1, ``wr_index`` and ``wr_full`` in release 1.2. To stand for a
reset that reaches the push's flops late, the bench holds the push for 3 ns
after the write side's reset falls (the request FIFO's ``link_up``, framing
and pending-count flops, or the register side's ``rsp_push``). Four cases
(either FIFO, with entry 0 shown to the read side or with the FIFO full
after a lap), eight reset offsets from 0.3 to 17 ns before the push's edge
and three ``clk`` phases make 96 cases. Each case also checks the writes
that the register side takes, the responses on ``ring_out``, the first
access after the reset and that the late push really spanned a write edge.

On release 1.1 (first ``clk`` phase)::

   checks: request FIFO write address moved 263 times at write edges and 8 times between,
     full gate 40 and 8; 208 words popped, 10 shown words changed
   checks: response FIFO write address moved 168 times at write edges and 23 times between,
     full gate 8 and 8; 96 words popped, 10 shown words changed
   checks: request word failed 10 times
   checks: response failed 10 times
   FIFO ORDER FAIL: 3 of 3 runs failed, first error at 941.000 ns: register side took
     411c0df1624, the oldest write waiting is 410c0de0707

The register side took 10 wrong words from the request FIFO and 10 wrong
responses went out on ``ring_out``; exactly the cases in which the held
push spans a write edge fail. The write index check passes on release 1.1,
whose address is the pointer itself.

On release 1.2 every case passes (``FIFO ORDER PASS``, 12 s)::

   checks: request FIFO write address moved 271 times at write edges and 0 times between,
     full gate 48 and 0; 208 words popped, 0 shown words changed
   checks: request FIFO wrote 232 times out of reset, 0 times away from the write pointer's entry
   checks: response FIFO write address moved 196 times at write edges and 0 times between,
     full gate 16 and 0; 96 words popped, 0 shown words changed
   checks: response FIFO wrote 168 times out of reset, 0 times away from the write pointer's entry

The checks were each seen to fail on a broken copy of release 1.2's FIFO
(``tests/mutants.sh``, ``FIFO ORDER MUTANTS PASS``): an index that counts
its own pushes without a reset, a write pointer that is not reset, an index
one entry ahead, an index with a reset, and a push held only 0.1 ns (the
coverage check). A copy that loads ``wr_index`` from the pointer before the
edge passes, because neither the ring stop nor the bench pushes on two
write edges in a row; it is kept as a listed miss. The reset-crossing test
of release 1.1 passes on release 1.2's sources at every clock ratio (``RING
RESET PASS``, 26 of 26 runs), and the proof of mutant 96 still holds.

Gate-level sweeps with a late reset
===================================

eco/fifo_order/gatesim writes a delay file from each layout's own, in which
the reset reaches the flops that end a push 4 ns (ss) or 2 ns (ff) later
than routed: in the request FIFO ``u_link_sync.q``, ``beat_pos``,
``packet_local`` and ``pending_count[3]``, in the response FIFO the
register unit's ``state`` and the request FIFO's ``clk``-side pointer and
synchronizer. The script finds them from the logic cone of the storage
enables. At ss 2 ns was not enough: in revision B the reset still reached
those flops 0.37 ns before the pointer. Sweeps C and D of the gate-level
reset test (run v06) then run on that file, and a run fails on a wrong
word, a corrupted register, a violation on entry 0, or a reset that reaches
the flops less than 1 ns after the pointer.

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Reset at the push's flops after the pointer, C / D (ns)
     - Sweep C wrong words
     - Sweep D: SPAN[0] corrupt; CH_RANGE[1] written, corrupt
     - Violations on entry 0 (response, request)
   * - 1.1 A ss
     - 2.361 / 2.788
     - 302
     - 0; 72, 59
     - 1,792, 1,958
   * - 1.1 A ff
     - 1.457 / 1.532
     - 128
     - 17; 52, 21
     - 545, 663
   * - 1.1 B ss
     - 1.629 / 2.907
     - 232
     - 1; 82, 63 (one other register changed)
     - 2,118, 2,009
   * - 1.1 B ff
     - 1.215 / 1.589
     - 104
     - 18; 54, 23
     - 516, 660
   * - 1.2 A ss
     - 2.353 / 2.786
     - 0
     - 0; 0, 0
     - 0, 0
   * - 1.2 A ff
     - 1.454 / 1.532
     - 0
     - 0; 0, 0
     - 0, 0
   * - 1.2 B ss
     - 1.613 / 2.901
     - 0
     - 0; 0, 0
     - 0, 0
   * - 1.2 B ff
     - 1.211 / 1.587
     - 0
     - 0; 0, 0
     - 0, 0

Release 1.1 fails all four runs (``FIFO ORDER GATE FAIL``, 492 s) and
release 1.2 passes all four (409 s). In release 1.2 the
violations on the storage fall on the entry being pushed only (entry 3 of
the response FIFO, 283 to 528 a run, entry 1 of the request FIFO, 353 to
690).

The gate-level reset test on release 1.2
========================================

The gate-level reset test of release 1.1 (eco/ring_reset/gatesim, sweeps A
to D, routed delays as written) was run on both 1.2 layouts at both
corners. Every crossing check passes in all four runs: 640 of 640 held
reads answered with data (sweep A), 627 of 627 writes and reads whole
(sweep B), no wrong word in sweep C and no corrupted or stray register in
sweep D. The test fails its timing-check rule in all four, as it did on
release 1.1:

- on ``wr_index`` of both FIFOs at the reset edge (the first refused
  violation in every run, 10 to 11 a sweep at ss), as the specification
  expects;
- on ``pending_error``, the register unit's ``access_*`` registers and its
  clock gates, and the entry being pushed, as in release 1.1;
- once on the ring stop's clock gate in revision B at ff, which left
  ``ring_out_data`` unknown for 11 ``ring_clk`` edges with
  ``ring_out_valid`` low (``0XXX``), as in release 1.1.

The refused violations were 2,934 and 1,164 (A at ss and ff) and 2,828
and 1,154 (B). The test and its rule are unchanged, and the failure stays
on the pending list (``gate_reset``).
