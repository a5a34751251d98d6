======================================================
e02: the ECO of release 1.1, ring stop reset crossings
======================================================

Release 1.0 cleared each side of the ring stop's crossing FIFOs
asynchronously from the other domain's reset. A ``clk`` reset within the
setup window of the ``ring_clk`` edge that starts a read response could
send a stale word without an error flag, and a ring reset within the setup
window of the ``clk`` edge that takes a request could carry out a corrupted
write (*aclr_sem specification*, section Clocks, resets and modes). Release
1.1 fixes both as an ECO on the routed release 1.0 layouts of both
revisions. This record covers the test, the change and the ECO; the
sign-off of the two ECO layouts is run s08.

The test
========

The ring stop's reset-crossing test (eco/ring_reset/tests, ``make
eco-ring-test``) was written from the specification before the fix, by a
different author than the change. It drives the ring stop alone, plays the
ring master and the register side, and sweeps each reset across every
phase of the other clock: ``rst_n`` in 1 ns steps over the ``ring_clk``
period and 0.1 ns steps within 2 ns of its edge, ``ring_rst_n`` in 0.5 ns
steps over the ``clk`` period, pulses from 1 ns to 400 ns, overlapping
resets in both orders, a second ``rst_n`` up to 147 ns after the first,
full FIFOs and mid-packet resets. A zero-delay simulation settles the race
between an edge and an asynchronous clear by event order, so the test
asserts instead that each FIFO side's pointers and outputs change only in
the time step of its own clock edge or its own reset, and a scoreboard
checks every response, write and forwarded beat and the access at the
first edge that the interface promises after each reset.

On release 1.0's sources (commit e1737d4, as ``make eco-ring-test`` runs it)::

   timing: response FIFO rd_gray changed 147 times away from its own clock and reset
   first error at 45454.300 ns: request FIFO wr_count (ring_clk side) changed away
     from a ring_clk edge and a ring_rst_n fall (last ring_clk edge 45453.300 ns,
     ring_rst_n fell never, rst_n fell 45454.300 ns)
   RING RESET FAIL: 5 of 5 seeds failed, first error at 44541.000 ns: request FIFO
     wr_count (ring_clk side) changed away from a ring_clk edge and a ring_rst_n fall

On the patched sources every seed passes, with about 21,000 FIFO timing
checks, 1,340 responses, 530 writes, 220 promised accesses and 227 settled
cases a seed::

   RING RESET PASS

Every watched signal fired on release 1.0 in both directions. On copies of
the patch's reviewed draft with one line broken (an error flag forced to
0, a dropped pop, an address bit flipped, the release 1.0 reset put back,
and 14 more) the test failed each time; those copies were not made again
for the final patch, which differs from the draft in the ring side's hold
(review finding R3). The top-level bench passes all twelve
runs on the patched sources, and the existing ring unit test all six.

The change and its review
=========================

Each FIFO side is reset only by its own domain: a ``clk`` reset reaches
the ring side through a four-phase handshake (``clk_done``, ``link_up``,
``clk_hold``), a ring reset reaches the ``clk`` side as synchronized data,
and the Gray pointers cross through three flops. The review (doc/
design_review.rst, R1 to R7) found that the ring side's hold, first a flop
behind ``link_up``, could be taken for a new acknowledge at other clock
ratios (``ring_clk`` 55 ns or ``clk`` 9 ns); the patch now samples
``link_up`` itself. It also found that a write waiting when ``ring_rst_n``
falls may still be carried out, which the documents now say.

The ECO
=======

``make eco-ring`` applies eco/ring_reset/rtl.patch to a copy of the sources and
synthesizes it as release 1.0 was. The patched synthesis maps the whole
ring stop afresh (1,390 cells became 1,428, and only 27 gates match the
release's structurally), and the units outside it come out different too,
so a structural comparison would have replaced some 650 gates. The plan
(scripts/eco_netlist_diff.py) instead simulates both netlists over the
same random register, memory and port values, with changing bias so that
wide gates switch, and takes a release net wherever one carries the value
that a patched pin needs; only the rest of the patched logic is added::

   eco_netlist_diff: u_ring. removes 3 registers and 5 unread gates, adds 32 cells
     (19 registers), rewires 0 gates, 185 connections

Equivalence of the final netlist with the patched synthesis is left to
sign-off, which proves it (run s08). The script on each revision's final
routed database (eco/ring_reset/edit.tcl, repair.tcl) then:

- locks every release cell, removes the three registers and closes their
  scan chains behind them;
- creates the new cells, registers as their scan twins, places each at the
  middle of what it connects to, takes out the fill within 12 um and
  legalizes them there;
- takes clocks from the nearest release register on the same clock net,
  and resets and ``scan_mode`` from the nearest buffered copy of the
  signal in the release layout;
- stitches each new register into the shortest chain of its clock, behind
  that chain's register nearest to it and never at a chain's end, so that
  the clk chains stay within one flop of each other;
- removes the gates and release buffers that nothing reads any more;
- repairs slew and load at the slow corner with every untouched net held,
  routes only the changed nets, repairs hold at the fast corner and slew
  and setup at the slow corner the same way, and writes the final views
  and GDS with the release's own final stage.

The table gives the layouts of commit 45e5bf4, on which the release runs
were made; most repair buffers sit on the longer scan connections to the
shortest chains.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reading)
     - Revision A
     - Revision B
   * - Cells added: patch, repair buffers
     - 45: 32, 13
     - 51: 32, 19
   * - Cells removed: registers, gates, release buffers
     - 23: 3, 5, 15
     - 16: 3, 5, 8
   * - Fill cells taken out to make room
     - 1,752
     - 1,506
   * - Nets changed by the edit, hold stage, slew stage
     - 99, 0, 4
     - 100, 0, 2
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Setup at ss, release 1.0 and after the ECO
     - +0.910, +0.910 ns
     - +0.555, +0.555 ns
   * - Hold at ff, release 1.0 and after the ECO
     - +0.103, +0.103 ns
     - +0.102, +0.102 ns
   * - Scan flops in chains
     - 9,658 to 9,674
     - 9,658 to 9,674

The twelve new clk-domain registers joined eleven of the fifteen clk
chains, which now hold 616 or 617 flops, and the seven ring-domain ones
chain 15 (the ``ring_clk`` chain). Each ECO takes about three
minutes at 8 threads. Clean checkouts of commits bf56242 (run r02) and
fdb4f78 (run r03), in two sessions, built the same final DEFs of both ECO
layouts, byte for byte.

What failed on the way
======================

- A structural match of the gates (the first plan) kept only 736 of the
  ring stop's 1,390 cells. The simulated match keeps all but 8.
- Instance names with brackets lost their escapes when the plan was read
  as a Tcl list. The names in the DEF then differed from the netlist's,
  and sign-off found 49 nets without parasitics. The plan now braces
  every name.
- New readers of the resets and of ``scan_mode`` were first joined to the
  root of each buffered net, and slew repair added 19 buffers in revision
  A and 32 in B, some of them ``buf_16``. Joining the nearest buffered copy
  cut that to 2 and 11, before the balanced stitching added scan
  connections across the die.
- A new net named after a patched gate's output clashed with a release
  gate of the same name in the netlist. New nets now get a suffix.
- The first stitching put each new register behind its nearest flop, which
  grew two clk chains by up to seven flops; the floorplan check holds the
  clk chains within one flop of each other and failed by 8 on the layout
  of run s08 (commit d6176dc). The ECO of commit 45e5bf4 joins the
  shortest chain instead, and the release runs r02 are on that layout.

Not covered
===========

The reset-crossing test runs at the nominal clocks only; the clock-ratio
cases of review finding R3 were simulated in the review and are not a
committed test. The test is a zero-delay simulation: it shows that no FIFO
side changes between its own clock edges, not the delays of a real reset
edge, and no gate-level simulation with the routed delays was run.
