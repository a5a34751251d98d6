=============================================================
v04: gate-level reset test of the ring stop, routed delays
=============================================================

The reset-crossing test of release 1.1 (run e02) runs in zero delay and
judges the races between a clock edge and an asynchronous reset by
assertions on the FIFO sides. This run adds a test of the routed netlists
with routed delays and the cells' timing checks, so that the window
itself is simulated. A clean checkout of commit 6af79c5 with the files of
commit e593e2a (the same tree) and the locked limits beside it ran::

   make eco-ring-sdf THREADS=8
   make eco-ring-gatesim

The first target built release 1.0 and release 1.1 of both revisions (the
final DEFs are byte-identical to those of runs r02 and r03) and wrote a
delay file of each layout at each corner, one corner a session, with the
set and reset arcs included. The second ran the test on the eight
combinations, four at a time, in 469 s.

The test
========

eco/ring_reset/gatesim/tb_gate_reset.sv drives the block's ports only,
with ``clk`` edges 6.667 ns after ``ring_clk`` edges, and starts every
case from a reset of both domains. The sweeps are:

- ``rst_n`` falls at offsets from the ``ring_clk`` edge that starts the
  response to a read held in entry 1 of the response FIFO (entry 0 holds
  the answer to an ID read, so a mixed word differs from both);
- ``ring_rst_n`` falls at offsets from the ``clk`` edge at which the
  register unit takes a write, and then a read, from entry 3 of the
  request FIFO (entry 0 holds a write to SPAN[3]).

Each sweep covers one period of the other clock in 0.5 or 1 ns steps and
12 ns around the point where the reset reaches the ring stop in 20 ps
steps, 1,897 cases a run. Every response is checked (correct data with
command 2, or an error response), then every register used is read back
and the first access that the interface promises after the reset is made.
The netlists are annotated at ss_100C_1v60 with maximum delays and at
ff_n40C_1v95 with minimum delays, and a timing-check violation makes the
flop's output unknown, except on the flops of the listed synchronizers,
which settle to 0 or 1. eco/ring_reset/gatesim/check_violations.py fails
a run on any setup or hold violation outside a synchronizer's first
stage, any recovery or removal violation outside a synchronizer, any
testbench error, and any missing, unparsed or incomplete result.

Results
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Testbench errors
     - Violations: synchronizers, elsewhere
     - Held read: data, error
     - First failure
   * - 1.0 A
     - ss
     - 9,268
     - 57, 899
     - 320, 293
     - setup on ``u_ring.reply_beat[0]``
   * - 1.0 A
     - ff
     - 2,165
     - 11, 438
     - 181, 452
     - response carries ``053702cc``, expected ``053302cc``
   * - 1.0 B
     - ss
     - 8,476
     - 27, 637
     - 313, 299
     - setup on ``u_ring.reply_beat[0]``
   * - 1.0 B
     - ff
     - 2,070
     - 5, 387
     - 180, 453
     - setup on ``u_ring.ring_out_data[0]``
   * - 1.1 A
     - ss
     - 0
     - 97, 32
     - 640, 0
     - setup on ``u_ring.pending_error[5]``
   * - 1.1 A
     - ff
     - 0
     - 20, 7
     - 640, 0
     - setup on ``u_ring.pending_error[4]``
   * - 1.1 B
     - ss
     - 0
     - 94, 32
     - 640, 0
     - setup on ``u_ring.pending_error[0]``
   * - 1.1 B
     - ff
     - 11
     - 21, 5
     - 640, 0
     - setup on ``u_ring.u_gate.u_cell``

Every run of release 1.0 failed on both hazards. In the ``rst_n`` sweep
the ring side's ``reply_data``, ``reply_beat``, ``pending_head``,
``pending_count`` and ``ring_out_*`` flops saw setup violations, and the fast runs returned
mixed words with command 2 and no error flag (``053702cc``, ``257603c8``
and ``057602c8`` for ``053302cc``). In the ``ring_rst_n`` sweep the
register unit's ``access_addr``, ``access_data``, ``access_write`` and
``state`` flops and its clock gates saw setup violations, and the unknown
values reached the read-back.

Release 1.1 passed every crossing check. The held read was answered with
its data in all 640 cases of each run, the write left SPAN[0] at its new
value and the read at its old one in all 627 cases each, and the
violations on synchronizers fell only on the first stages of
``u_link_sync``, ``u_ring_hold_sync``, ``u_ring_reset_at_clk`` and the
Gray pointer synchronizers.

What failed on release 1.1
==========================

Release 1.1 still fails the test. Its violations outside the synchronizers
all come from the ring domain's own reset, in the ``ring_rst_n`` sweep with
a read waiting, at the offsets where the fine window crosses a
``ring_clk`` edge (-10.6 to -10.5 ns in A at ss):

- ``u_ring.pending_error[*]``, flops without a reset, whose input comes
  from ``pending_tail`` and ``link_up``, which the ring reset clears
  asynchronously (32 violations in A and B at ss, 7 and 4 at ff);
- the ring stop's clock gate ``u_ring.u_gate.u_cell``, whose enable
  (``ring_active``, from ``pending_count``, ``reply_beat`` and
  ``ring_out_valid``) falls with the reset (one violation in B at ff). Its
  unknown output made ``ring_out_data`` unknown for 11 ``ring_clk``
  edges with ``ring_out_valid`` low, which the testbench counts as 11
  errors.

This logic is the same in release 1.0, which shows the same two
violations with the ``clk`` edges 11 ns after the ``ring_clk`` edges; at
that phase release 1.1 passed (97 violations on synchronizers, none
elsewhere, no error). Every flop that the two violations can corrupt is
either written again before it is used (a ``pending_error`` bit is
written when its read is queued, and read only while that read is
pending) or a data output that is read only with ``ring_out_valid``,
which the reset holds low. No other testbench check
failed in any case. The test is kept as it is and fails on release 1.1;
the finding is listed as open in the README and in signoff/pending.

The checker was also run on copies of a passing run (release 1.1 A at ss
with the 11 ns phase) that were damaged one way each: a setup violation on
``reply_data[3]``, a setup violation on a synchronizer's second stage, a
width violation on a first stage, a report row that the simulator did not
count, a missing report, an unparsed line, one cell not annotated, a run
that did not finish, zero cases, a time-out and a missing summary each
failed it, and a recovery violation on a reset synchronizer's second
stage passed, as the rule allows.

Not covered
===========

- Each run uses one phase of ``clk`` against ``ring_clk``, and the result
  depends on it; resets are released 10 ns after a ``ring_clk`` edge, so
  the recovery checks of the reset synchronizers are not exercised.
  Short and overlapping pulses are left to the zero-delay test.
- The timing checks model setup, hold, recovery and removal at one corner
  with its minimum or maximum delays. Metastability, OCV, crosstalk and
  jitter are not modelled, the SRAM models' checks only report, and the
  delay file repeats the pins of 12,053 arcs of opposite sense, of which
  the simulator may keep the later row.
- A corrupted write outside the eight registers read back is seen only if
  it makes an unknown value.
