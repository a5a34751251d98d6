======================================================
v05: reset-crossing test at other clock ratios
======================================================

The design review of release 1.1's change (finding R3) simulated the
reset handshake with ``ring_clk`` at 55, 60 and 80 ns and ``clk`` down to
3 ns, but the committed reset-crossing test ran only at 40 and 13.333 ns.
The testbench now takes ``+ring_period`` beside ``+clk_period``, and
eco/ring_reset/tests/run.sh runs three seeds at each of seven other
ratios after the five nominal seeds. The runs below used the testbench
and run.sh of commit 250f5bf (before it, the same files with only the
period made a variable) on the patched sources of a clean build.

First runs
==========

With only the period made a variable, 9 of 21 runs at the other ratios
failed on the patched sources, for example::

   ring 80, clk 13.333, seed 2: write 2e4 <= 03006a4c carried out after a clk reset that should have emptied the FIFO
   ring 40, clk 3, seed 1: register side took read 215 (tag 5ead0626) after a clk reset that should have emptied the FIFO
   ring 80, clk 3, seed 1: a reset condition was not reached

Every failure was traced to the testbench, not to the ring stop:

- A second ``rst_n`` pulse that falls while the stop still holds its FIFO
  sides from the first one can be over within one ``ring_clk`` period.
  The stop then takes the hold it already applies as the acknowledge and
  lets go one or two edges after the second fall, as the specification
  describes. A request that completes in that time is served. The
  interface allows that (a request sampled before the seventh edge after
  the fall may be served or treated as arriving during reset), but the
  testbench barred every request within three edges of a fall from the
  register side. In the failing case at 80 ns, ``clk_done`` was low for
  61.5 ns after the second fall, ``link_up`` rose at the second edge after
  it, and the write completed at the third. At 40 and 13.333 ns the hold
  lasts at least 54.3 ns, longer than a ``ring_clk`` period, so the
  nominal clocks cannot reach this.
- The register model's reply wait was 16 ``clk`` cycles, 48 ns at a 3 ns
  clock, so responses never queued and the held-responses case was not
  reached. It now lasts about five ``ring_clk`` periods at any ratio (16
  cycles at the nominal clocks).
- A ``rst_n`` fall exactly on a ``clk`` edge, which the 3 and 9 ns clocks
  make possible, let the register model act on that edge after the
  testbench had counted the reset. The model now sees the pin too.

Results
=======

.. list-table::
   :header-rows: 1

   * - ``ring_clk`` / ``clk`` (ns)
     - Patched sources, before the fixes
     - Patched sources, after
   * - 40 / 13.333 (5 seeds)
     - 5 pass
     - 5 pass, logs unchanged
   * - 55 / 13.333, 60 / 13.333, 40 / 9
     - 9 pass
     - 9 pass
   * - 80 / 13.333
     - seed 2 fails
     - 3 pass
   * - 40 / 3, 80 / 3
     - 6 fail
     - 6 pass
   * - 55 / 9
     - seeds 2 and 3 fail
     - 3 pass

After the fixes ``run.sh`` ended ``RING RESET PASS`` (26 runs, 28 s) on
the patched sources and, on release 1.0's::

   RING RESET FAIL: 26 of 26 runs failed, first error at 44541.000 ns: request FIFO wr_count (ring_clk side) changed away from a ring_clk edge and a ring_rst_n fall

The five nominal logs of release 1.0 are byte-identical to those before
the change. Three mutants of the patched ring stop (FIFO sides not held
by ``link_up``, ``pending_error`` not set while ``link_up`` is low,
``link_up`` one edge late) fail the nominal seeds with the old and the new
testbench alike; a fourth (``req_push`` without ``link_up``) passes both,
because the write side is then held in reset anyway. These mutants were
made on copies for this run and are not committed.

The gaps of the second-reset sweep (0.1 to 147 ns) and the pulse widths
stay in nanoseconds, so at 80 ns they cover fewer ``ring_clk`` cycles
than at 40 ns.
