====================
aclr_sem integration
====================

aclr_sem is a hard block with an L-shaped outline. The trigger and
timestamp block sits in its north-east notch. The block is delivered in
two revisions, at 75 MHz (release 2.2, section Release 2.2) and at
83.3 MHz (release 2.0, section Release 2.0). Releases 1.0 to 2.1 carry the
errata listed under release 2.2. Its function, ports and registers are
given in *aclr_sem specification* and *aclr_sem interface*.


Revisions
=========

Revision A has the full outline, a bounding box of 2,940 x 2,840 um with
the notch from (1,470, 1,418.96) um to the upper right corner. Revision B
keeps revision A's coordinates and moves only the south edge, from y = 0
to y = 229 um. Both have the same netlist, the same timing targets and the
same notch.

The requirements ask for the strip to take a tenth of the free area and
for about 47% utilization. These disagree: a tenth of the free area is a
strip of 123 um and gives 44.6%. Revision B is built on the stated
assumption that 47% governs. Its 229 um strip gives 47% and cedes more
than a tenth (see *aclr_sem specification*, section Revision B). If you
need the narrower strip, revision B's outline must be built again.

North, west and notch pins are identical in both revisions: same name,
layer and rectangle. South pins keep their x positions and order on the
moved edge. The pin comparison (``make compare-pins REVISION=B``) checks
this on the final layouts.


Release 1.1
===========

Release 1.1 is release 1.0 with one ECO on each revision's routed layout:
the ring stop's reset crossings (*aclr_sem specification*, section Clocks,
resets and modes). For your chip:

- Pins, outline and pin order are unchanged in both revisions; the frozen
  check of each ECO compares them with the same revision's release 1.0
  layout (runs r02 and r03). The LEF abstract and the pin table of
  release 1.1 are byte-identical to release 1.0's in both revisions (run
  r03).
- Replace the GDS, netlist, SPEF and both timing models with those of
  release 1.1 (``make eco-ring-views`` writes them to
  build/eco/ring_reset/a/handoff and b/handoff). The constraint files are
  unchanged. Revision B's hand-off SDC files are byte-identical to
  release 1.0's; those of revision A name other reference registers for
  the port budgets of both clocks, the ones nearest the mean clock
  arrival, which the ECO's new registers moved (``clk``:
  ``u_regs.seg_point[7][3]`` in place of ``u_regs.span_offset[6][5]``;
  ``ring_clk``: ``u_ring.u_request_fifo.entry[3][6]`` in place of
  ``u_ring.bypass_beat[1][16]``). Every other line is the same.
- The ``clk`` latencies change by at most 1 ps, and those of ``ring_clk``
  by up to 19 ps; the table in Clocks and resets gives both releases.
- At the ring: after a ``rst_n`` pulse shorter than about three
  ``ring_clk`` periods the stop serves requests from the seventh
  ``ring_clk`` edge after ``rst_n`` fell, and a write that waits in the
  request FIFO when ``ring_rst_n`` falls may still be carried out
  (*aclr_sem interface*, section Resets).
- ``ring_out_data`` can change at any ``ring_clk`` edge at which
  ``ring_out_valid`` is low, during ``ring_rst_n`` too (both releases).
  The next stop must qualify the data with ``ring_out_valid``.
- For gate-level simulation of the chip, ``make eco-ring-sdf`` writes
  delay files of both releases' layouts at ss_100C_1v60 and ff_n40C_1v95
  (build/eco/ring_reset/gatesim/, ``r11`` for release 1.1 of revision A,
  ``r11b`` for revision B), each from its own session with the reset
  arcs included. Keep the flops of the synchronizer instances
  (``aclr_sync`` and ``aclr_reset_sync``) from turning a timing-check
  violation into an unknown, as ``make eco-ring-gatesim`` does, because
  their first stages sample asynchronous inputs by design.


Release 1.2
===========

Release 1.2 is release 1.1 with one more ECO on each revision's routed
layout: the FIFOs' storage is addressed and gated by registers of the write
clock, and the ECO registers of the ``clk`` domain get a clock leaf of
their own (*aclr_sem specification*, section Clocks, resets and modes).
Nothing changes for your chip but the views:

- Pins, outline and pin order are unchanged; the frozen check of each ECO
  compares them with the same revision's release 1.1 layout (run s10).
  The LEF abstract and the pin table are byte-identical to release 1.1's
  in both revisions.
- Replace the GDS, netlist, SPEF and both timing models with those of
  release 1.2 (``make eco-order-views`` writes them to
  build/eco/fifo_order/a/handoff and b/handoff). Revision B's SDC files
  are byte-identical to release 1.1's. Those of revision A name
  ``u_regs.seg_point[6][3]`` in place of ``u_regs.seg_point[7][3]`` as the
  ``clk`` reference register of the port budgets; every other line is the
  same.
- The ``clk`` latencies change by at most 2 ps and those of ``ring_clk``
  by at most 8 ps; the table in Clocks and resets gives them.
- At the ring: each FIFO's full flag clears one write-clock edge later than
  in release 1.1. The request FIFO fills only while the ``clk`` domain does
  not take requests, so in normal operation you see no difference.
- ``make eco-order-sdf`` writes delay files of release 1.2's layouts
  (build/eco/fifo_order/gatesim/, ``r12`` and ``r12b``) in the same way as
  for release 1.1.


Release 1.3
===========

Release 1.3 is release 1.2 with spare groups added on each revision's
routed layout, so that a later logic fix can be made in metal alone. The
RTL, the netlist's logic and every release 1.2 cell are unchanged. For
your chip:

- Pins, outline, pin order, every release 1.2 cell's place and the clock
  tree are unchanged; the frozen check of each revision compares them
  with the same revision's release 1.2 layout (run s11).
- Replace the GDS, netlist, SPEF and both timing models with those of
  release 1.3 (``make eco-spare-views`` writes them to
  build/eco/spares/a/handoff and b/handoff). The spare cells appear in
  the netlist with their inputs tied and their outputs open. Both SDC
  files and the pin table are byte-identical to release 1.2's in both
  revisions, and so is revision B's LEF abstract. Revision A's abstract
  differs only in the antenna ratios of pin ``ring_in_data[5]``, whose
  wire the router moved.
- The clock latencies in the timing models are those of release 1.2 but
  for 1 ps more on ``clk`` at ff and on the earliest ``ring_clk``
  register at ss, both in revision A; the table in Clocks and resets
  gives them.
- When you read the hand-off SDC on the netlist, OpenSTA reports the
  spare flops' clock pins as unclocked (124 in revision A, 128 in B).
  They are tied low by design.


Release 2.0: the 83.3 MHz grade
===============================

Release 2.0 is a new layout of both revisions with ``clk`` at 83.3 MHz
(12.0 ns), for the chip's faster product. It is laid out anew from the
grade's synthesis of release 1.2's RTL, so the function is release 1.3's;
*aclr_sem specification*, section The 83.3 MHz grade, gives the plan. The
figures below are from the sign-off runs s13 and the release run r06.

What stays, so that the grade drops in where release 1.3 sits:

- The outline (die and core), the notch, every signal pin (name, layer and
  rectangle) and the pin order of the same revision's release 1.3 layout.
  The sign-off's frozen check compares them with that layout, and the own
  pin comparison (``compare-pins-release``) finds every pin equal.
- The met5 straps, the two that the SRAM grid adds included: the frozen
  check holds met5 (``layers``), and every SRAM sits where release 1.3
  has it. The feed points of the IR analysis are release 1.3's.
- ``ring_clk`` at 25 MHz, scan shift at 25 MHz, the port budgets in ns
  (Timing), the reset and ring behaviour.

What differs for your chip:

- ``clk`` runs at 12.0 ns. The block takes one complex sample every two
  cycles, 41.7 MS/s. Latencies in cycles are those of the releases: the
  last FFT bin reaches its last trace write in 8 cycles (96 ns), and the
  mapper takes 3 cycles a point.
- The timing models, SDCs, netlist, SPEF, GDS and LEF are the grade's
  (``make grade-views`` writes them to build/grade/a/handoff and
  b/handoff). The SDCs carry ``clk`` at 12.0 ns and the reset bound of
  11.6 ns; everything else in them is as in the releases.
- The netlist is new: 45,349 cells from synthesis (41,334 in release 1.2),
  56,207 placed in revision A and 56,090 in B, and new scan chains on the
  same 16 ports (616 or 617 flops on ``clk``, 430 on ``ring_clk``), in
  another order. Test patterns made for release 1.3 do not fit it.
- Spare groups: 110 in revision A and 102 in B (1,320 and 1,224 cells),
  of the same contents and ties as release 1.3's, planned over the whole
  rows so that every cell lies within 250 um of one (225.9 um at most in
  A, 227.6 um in B).
- Clock latency of the timing models at zero input slew (rising edge,
  ``max_clock_tree_path``, the earliest register in brackets):

  .. list-table::
     :header-rows: 1

     * - Clock, corner
       - Revision A
       - Revision B
     * - ``clk`` at ss_100C_1v60
       - 3.447 ns (3.223)
       - 3.587 ns (3.332)
     * - ``clk`` at ff_n40C_1v95
       - 1.289 ns (1.193)
       - 1.343 ns (1.230)
     * - ``ring_clk`` at ss_100C_1v60
       - 2.100 ns (2.030)
       - 2.053 ns (1.992)
     * - ``ring_clk`` at ff_n40C_1v95
       - 0.785 ns (0.738)
       - 0.773 ns (0.725)

- Power at 83.3 MHz, taken as for release 1.3 (tt_025C_1v80, the
  testbench's sustained workload, now 279.0 us at 12.0 ns, activity from
  a simulation of the routed netlist without cell delays):

  .. list-table::
     :header-rows: 1

     * - Share (mW)
       - Revision A
       - Revision B
     * - Logic: clock network, registers, other gates
       - 30.37: 12.28, 10.64, 7.45
       - 30.22: 12.19, 10.61, 7.41
     * - SRAMs by their Liberty models
       - 32.77
       - 32.77
     * - SRAMs by the assumption of 5 mW each
       - 40.00
       - 40.00
     * - Total (run s13)
       - 103.14
       - 102.98

  As for release 1.3, the total is an estimate: the SRAMs' share rests on
  their typical Liberty models and the assumed 5 mW each, which sign-off
  adds. The logic's share is 9.6% above release 1.3's in revision A
  (27.70 mW), near the ratio of the clocks (11%), and 2.4% above it in B
  (29.51 mW), whose release 1.3 clock network took 1.8 mW more than A's.
- Static IR drop at that power: 0.55% in revision A (9.8 mV) and 0.57% in
  B (10.3 mV), against the 3% of the specification; your grid may use up
  to 2.45% and 2.43% from the pads to the strap ends.
- Hold at the fast corner: +0.093 ns in revision A and +0.096 ns in B
  inside the block; the models' earliest ``clk`` register is the bound for
  your side, as in Clocks and resets.


Release 2.2: the 75 MHz part
============================

Release 2.2 is a new layout of both revisions at 75 MHz in release 1.3's
outlines, signal pins, pin order and met5 straps, as the frozen checks of
both configurations show (run s19). ``make grade-views-75mhz`` writes its
views to build/grade/a/handoff_75mhz and b/handoff_75mhz. For your chip:

- Function. An overflowed channel accumulator stays infinite with its
  sign, so CH_POWER reads 0x7f800000 or 0xff800000 and the channel's dB
  value 32767 or -32768. Earlier releases can return a finite value
  there.
- SRAM clocks. Each SRAM port with read data is clocked after its capture
  registers, inside the block. The ports' timing is unchanged.
- Replace every view: GDS, LEF, netlist, SPEF, timing models, SDC and the
  pin table. Balance ``clk`` and ``ring_clk`` to the new model latencies
  (``make grade-latency`` compares them with release 1.3's), time the
  chip again, make new scan patterns and plan metal-only changes on
  release 2.2's spare groups.
- Power and IR drop at 75 MHz are in the release notes' table.
- Hold at the fast corner: +0.088 ns in revision A and +0.066 ns in B
  inside the block (run s19).

Errata of releases 1.0 to 2.1
-----------------------------

Both faults are described in the release notes, section Release 2.2. A
chip that keeps an earlier release must treat an infinite CH_POWER as
unreliable, and accept that reads of the SRAMs have no timed hold margin
against the SRAMs' rising edge.


Release 2.1: the 75 MHz part on release 2.0's layouts
=====================================================

Release 2.1 is release 2.0's two layouts, unchanged, signed off at the
specification's 75 MHz (``clk`` at 13.333 ns) with the releases'
constraints. It supersedes release 1.3 for the 75 MHz product, and
release 2.0 stays the 83.3 MHz grade. Which layout serves which clock:

.. list-table::
   :header-rows: 1

   * - Product clock
     - Release
     - Layouts
     - Views
   * - 75 MHz
     - 2.1 (supersedes 1.0 to 1.3)
     - release 2.0's, final DEFs as in run r06
     - ``make grade-views-75mhz`` (build/grade/a/handoff_75mhz and
       b/handoff_75mhz)
   * - 83.3 MHz
     - 2.0
     - release 2.0's
     - ``make grade-views`` (build/grade/a/handoff and b/handoff)

The 75 MHz views are the same GDS, LEF, netlist, SPEF, timing models and
pin table as release 2.0's. Only the SDC files differ: they carry ``clk``
at 13.333 ns and the reset bound of 12.9 ns, as in releases 1.0 to 1.3.
The timing models contain no period, so their arcs are release 2.0's.

Why release 1.3 is superseded
-----------------------------

The SRAMs' timing model is typical only and times a read at 0.34 to
0.53 ns, where the specification plans for up to 3 ns at ss. An own
check (``make sram-read-check``) therefore asks every path from an SRAM's
read data for the rest of the 3 ns plus the releases' 0.3 ns margin. The
layouts of releases 1.0 to 1.3 fail it at their own 75 MHz, while
sign-off, which times the model as it stands, passes them (runs f01 and
f03). Release 2.0's layouts keep it at 75 MHz with +0.948 ns (A) and
+0.900 ns (B) to spare (run s14).

Erratum of releases 1.0 to 1.3
------------------------------

In every release from 1.0 to 1.3, 8 of 304 read paths in revision A and
7 in revision B are short of the read allowance and margin at 13.333 ns
(run f03). A read path has half a ``clk`` period, so its spare grows by
half of any period increase:

.. list-table::
   :header-rows: 1

   * - Revision
     - Least spare at 75 MHz
     - Worst path
     - Fastest ``clk`` with the margin
     - Fastest ``clk`` without it
   * - A
     - -0.270 ns
     - ``u_coeff`` port 1 into ``u_mapper.weight``
     - 72.1 MHz
     - 75.3 MHz
   * - B
     - -0.996 ns (-0.998 ns in 1.0)
     - ``u_coeff`` port 0 into ``u_regs.reply_data``
     - 65.2 MHz (65.3 MHz in 1.1)
     - 67.9 MHz

A chip that holds one of these releases must either move to release 2.1
or run ``clk`` no faster than the table allows where the SRAMs' read time
can reach the specification's 3 ns. Revision A keeps the read allowance
itself at 75 MHz by 30 ps, but not the margin. Revision B misses it by up
to 0.70 ns.

Moving from release 1.3 to release 2.1
--------------------------------------

What stays, as the frozen checks of both 75 MHz configurations show
(run s14): the outline, every signal pin (name, layer and rectangle), the
pin order and the met5 straps, which are the block's supply pins. The
block drops into release 1.3's place without a change to the chip's
floorplan or grid.

What you must redo:

- Balance ``clk`` and ``ring_clk`` to release 2.1's model latencies. The
  table gives release 2.1's latest register (``max_clock_tree_path``,
  rising edge at zero input slew) and earliest (``min_clock_tree_path``)
  and the change from release 1.3 (``make grade-latency``):

  .. list-table::
     :header-rows: 1

     * - Revision, corner, clock
       - Latest (change)
       - Earliest (change)
     * - A, ss_100C_1v60, ``clk``
       - 3.447 ns (-0.030)
       - 3.223 ns (-0.021)
     * - A, ss_100C_1v60, ``ring_clk``
       - 2.100 ns (+0.093)
       - 2.030 ns (+0.092)
     * - A, ff_n40C_1v95, ``clk``
       - 1.289 ns (-0.023)
       - 1.193 ns (-0.011)
     * - A, ff_n40C_1v95, ``ring_clk``
       - 0.785 ns (+0.022)
       - 0.738 ns (+0.024)
     * - B, ss_100C_1v60, ``clk``
       - 3.587 ns (+0.371)
       - 3.332 ns (+0.346)
     * - B, ss_100C_1v60, ``ring_clk``
       - 2.053 ns (+0.059)
       - 1.992 ns (+0.060)
     * - B, ff_n40C_1v95, ``clk``
       - 1.343 ns (+0.133)
       - 1.230 ns (+0.112)
     * - B, ff_n40C_1v95, ``ring_clk``
       - 0.773 ns (+0.017)
       - 0.725 ns (+0.020)

  Revision B's ``clk`` arrives 0.371 ns later at ss and 0.112 ns later
  at ff. A chip that keeps release 1.3's balance loses that much setup
  at the neighbours' inputs that the block drives, and the block's
  inputs lose hold by the earliest register's change.
- Time the chip again with release 2.1's timing models, SPEF and SDC
  files. The port budgets are the releases', and the reference registers
  of the hand-off SDC are the new layout's.
- Make new scan patterns. The scan chains are release 2.0's: the same 16
  ports, but new chains with 616 or 617 flops on ``clk`` and 430 on
  ``ring_clk`` in another order.
- Plan metal-only changes on release 2.1's spare groups, which are
  release 2.0's (110 in revision A, 102 in B), not on release 1.3's.

Power and IR drop at 75 MHz
---------------------------

Power is taken as for release 1.3 (tt_025C_1v80, the testbench's
sustained workload of 306.6 us with ``clk`` at 13.333 ns and ``ring_clk``
at 40 ns, activity from a simulation of the routed netlist without cell
delays):

.. list-table::
   :header-rows: 1

   * - Share (mW)
     - Revision A
     - Revision B
   * - Logic: clock network, registers, other gates
     - 27.61: 11.12, 9.70, 6.79
     - 27.46: 11.03, 9.67, 6.76
   * - SRAMs by their Liberty models
     - 29.50
     - 29.50
   * - SRAMs by the assumption of 5 mW each
     - 40.00
     - 40.00
   * - Total (run s15)
     - 97.11
     - 96.96
   * - Release 1.3, total (run s11)
     - 97.20
     - 99.02

The total is an estimate for the reasons given for release 1.3 in
section Power. The static IR drop at that power is 0.52% in revision A
(9.3 mV) and 0.54% in B (9.8 mV), so your grid may use up to 2.48% and
2.46% from the pads to the strap ends, as with release 1.3.


Spare groups and metal-only changes
===================================

Each revision carries spare groups of twelve cells, 62 in revision A and
64 in revision B, spread over the logic so that every standard cell is
within 250 um of a group (Manhattan distance from the cell's centre to the
group's centre; the farthest cell is 242.7 um from one in revision A and
239.5 um in revision B, run e04). *aclr_sem specification*, section Spare
groups, gives the plan.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs tied to
   * - ``spare_gNN_conb_1``
     - ``sky130_fd_sc_hd__conb_1``
     - drives ``spare_gNN_hi`` and ``spare_gNN_lo``
   * - ``spare_gNN_inv_2``, ``spare_gNN_inv_4``, ``spare_gNN_buf_4``
     - ``inv_2``, ``inv_4``, ``buf_4``
     - ``spare_gNN_lo``
   * - ``spare_gNN_nand2_2``, ``spare_gNN_nor2_2``
     - ``nand2_2``, ``nor2_2``
     - ``spare_gNN_hi``
   * - ``spare_gNN_a21oi_2``, ``spare_gNN_o21ai_2``
     - ``a21oi_2``, ``o21ai_2``
     - ``spare_gNN_hi``
   * - ``spare_gNN_mux2_2``, ``spare_gNN_xor2_2``
     - ``mux2_2``, ``xor2_2``
     - ``spare_gNN_lo``
   * - ``spare_gNN_dfxtp_1``
     - ``dfxtp_1``, flop without reset
     - ``spare_gNN_lo``, clock pin included
   * - ``spare_gNN_dfrtp_1``
     - ``dfrtp_1``, flop with reset
     - ``spare_gNN_lo``, clock pin and ``RESET_B`` included

The cells and tie nets are dont_touch in the database. The spare flops
take no clock from the tree and are in no scan chain, and nothing in a
group switches: sign-off's power analysis gives the groups no dynamic
power on the workload (run s11). The groups' places are in *aclr_sem
spare groups, revision A* and *aclr_sem spare groups, revision B*, which
``make eco-spare-tables`` generates from the final layouts.

A metal-only change moves no cell, and no fill or decap cell either. It
connects the spare cells' pins through ``mcon`` and routes on met1 to met4
with their vias. li1 and everything below it stay as they are, and met5
belongs to your chip's grid. To use a spare input, take it off its tie net;
a tie net that no pin uses any more may stay in place. A spare flop that
needs the clock takes it from the nearest leaf net of the tree, which adds
one sink to that leaf. Judge such a change as release 1.3 was judged, with
a sign-off configuration whose ``[frozen]`` table starts from the 1.3
layout and keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and
``base_layers`` (the same cells in the same places, fill included), and
with the equivalence check against the changed RTL's synthesis.


Hand-off views
==============

``make views`` builds the views of revision A, and ``make views
REVISION=B`` those of revision B, from the finished layout of that
revision (``make final`` first). They are written to
``build/flow/handoff/`` and ``build/flow_b/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``aclr_sem.gds``
     - full layout with the SRAM layouts merged; the outline layer
       (235/4) is the L
   * - Abstract
     - ``aclr_sem.lef``
     - placement and routing at the chip level
   * - Timing models
     - ``aclr_sem.ss_100C_1v60.lib``, ``aclr_sem.ff_n40C_1v95.lib``
     - chip-level timing at the slow and the fast corner
   * - Netlist
     - ``aclr_sem.v``
     - gate-level netlist with the scan chains and the SRAM instances
   * - Parasitics
     - ``aclr_sem.ss_100C_1v60.spef``, ``aclr_sem.ff_n40C_1v95.spef``
     - flat timing of the chip with the block's netlist
   * - Constraints
     - ``aclr_sem.func.sdc``, ``aclr_sem.shift.sdc``
     - the block's own clocks, port budgets, drivers and loads, with the
       port budgets resolved to the layout's reference registers
   * - Pin placement
     - ``aclr_sem.pins.csv``
     - name, direction, edge, layer and rectangle of every pin, in um

The abstract gives the bounding box as its size and the L as an
``OVERLAP`` obstruction polygon. Obstructions cover the L on li1 and met1
to met4, stand back from the pins, and leave the notch free, so you can
place the trigger block there. Your technology LEF must define an
``OVERLAP`` layer for the L to be read; without one a tool sees the full
rectangle. Each timing model was written in a session with its corner
alone, so the fast model carries the fast clock-to-output. The models'
arcs carry no on-chip variation: apply the chip's own 5% derates at the
chip level.

``make views-check`` holds each view to the final layout: the abstract's
outline and pins against the DEF, the pin table against the DEF, each SDC
read alone at both corners, the ports of every view, and the models' port
slacks against flat timing of the netlist with its SPEF at each corner
(within 50 ps).


Pins
====

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge, layer
     - Place in revision A (um)
   * - Clock and reset
     - ``clk``, ``rst_n``
     - west, met3
     - y = 1,392.8 to 1,399.9
   * - Samples from the down-converter
     - ``iq_i[15:0]``, ``iq_q[15:0]``, ``iq_valid``, ``iq_span_start``
     - west, met3
     - y = 1,454.0 to 1,542.4
   * - LO handshake
     - ``lo_req``, ``lo_span[3:0]``, ``lo_ack``, ``lo_ack_span[3:0]``
     - west, met3
     - y = 1,379.2 to 1,405.1
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west, met3
     - y = 351.1 to 2,818.1
   * - Register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north, met2
     - x = 1,215.5 to 1,459.3
   * - Flags to the trigger block
     - ``flag_done`` (met2, lower notch edge), ``flag_limit_fail`` (met3,
       west notch edge)
     - notch
     - near the inner corner (1,470, 1,418.96)
   * - Trace readout
     - ``rd_valid``, ``rd_data[31:0]``, ``rd_index[10:0]``, ``rd_ready``
     - south, met2
     - x = 1,420.6 to 1,461.1; y = 0 in revision A, 229 in revision B

The east edge has no pins. ``aclr_sem.pins.csv`` gives the exact
rectangle of each pin of each revision.


Clocks and resets
=================

You supply two clocks. ``clk`` runs at 75 MHz (83.3 MHz in release 2.0)
and enters on the west edge
near y = 1,400 um. ``ring_clk`` runs at 25 MHz, asynchronous to ``clk``,
and enters on the north edge. In scan shift both run at 25 MHz.

The block's clock tree is in the timing models and the netlist. Balance
your chip's tree to the latency that each timing model gives for its clock
pin: the ``max_clock_tree_path`` arc, rising edge, of pin ``clk`` or
``ring_clk`` in ``aclr_sem.ss_100C_1v60.lib`` and
``aclr_sem.ff_n40C_1v95.lib``, read at the slew that your tree delivers
to the pin. A top-level timer applies it without derate. The earliest
register (``min_clock_tree_path``) is the bound for hold.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Revision A
     - Revision B
   * - ``clk`` at ss_100C_1v60
     - 3.476 ns (earliest 3.244), every release
     - 3.215 ns (earliest 2.986), every release (2.987 in 1.2 and 1.3)
   * - ``clk`` at ff_n40C_1v95
     - 1.309 ns (earliest 1.204) in 1.0, 1.310 ns (1.204) in 1.1,
       1.311 ns (1.204) in 1.2, 1.312 ns (1.204) in 1.3
     - 1.210 ns (earliest 1.117) in 1.0, 1.210 ns (1.118) in 1.1 to 1.3
   * - ``ring_clk`` at ss_100C_1v60
     - 1.981 ns (earliest 1.956) in 1.0, 1.999 ns (1.937) in 1.1,
       2.007 ns (1.937) in 1.2, 2.007 ns (1.938) in 1.3
     - 1.974 ns (earliest 1.931) in 1.0, 1.987 ns (1.931) in 1.1,
       1.994 ns (1.931) in 1.2 and 1.3
   * - ``ring_clk`` at ff_n40C_1v95
     - 0.749 ns (earliest 0.713) in 1.0, 0.759 ns (0.713) in 1.1,
       0.763 ns (0.713) in 1.2 and 1.3
     - 0.747 ns (earliest 0.705) in 1.0, 0.753 ns (0.705) in 1.1,
       0.756 ns (0.705) in 1.2 and 1.3

These are the models' values at zero input slew (run l01 for release 1.0,
the views of run r03's layouts for release 1.1, of run e03's layouts
for release 1.2, and of run e04's layouts for release 1.3); at 79 ps of
slew on ``clk`` the ss value of revision A becomes 3.511 ns. The project's
own clock report gives higher figures for the same layout, 3.53 to 3.80 ns
for ``clk`` at ss in revision A, because it reports late arrivals as
sign-off times them: it adds the 5% derate (168 to 181 ps), the
``buf_4`` that the constraints put in front of the clock port (74 ps on
``clk``, 220 ps on ``ring_clk``, whose port wire is long), and its
extraction reads the tree up to 81 ps slower than the one the models were
written from. The plan aimed at 2.5 ns at the slow corner; the reasons
for the difference are in run c02.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, so its release needs no timing at the chip
level, and you may assert either one alone. ``rst_n`` alone resets the
``clk`` domain and answers every unanswered ring read with an error
response. ``ring_rst_n`` alone resets the ring side, which then ignores
beats until the next beat marked first. The full behaviour of each is
given in *aclr_sem specification*, section Clocks, resets and modes.


Timing
======

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Budget (ns)
   * - Samples
     - ``iq_*``
     - 5.3 in
   * - LO handshake
     - ``lo_*``
     - 6.7 in and out
   * - Trace readout
     - ``rd_*``
     - 6.0 in and out
   * - Flags
     - ``flag_*``
     - 5.3 out
   * - Register ring
     - ``ring_*``, on ``ring_clk``
     - 18 in and out
   * - Scan, functional mode
     - ``scan_in``, ``scan_out``
     - 5.3 in and out
   * - Every pin, scan shift
     -
     - 16 in and out

Each budget is the external delay that your side may use, counted from the
mean arrival of the clock at the block's registers, not at its clock pin.
Inputs assume a ``sky130_fd_sc_hd__buf_4`` driver, and outputs a 20 fF
load.


Power
=====

The supply pins are met5 straps running east-west over the whole block,
3.1 um wide at a 180 um pitch for each net (``vccd1`` and ``vssd1``), at
the chip grid's pitch and offsets. Your grid continues them across the
block: feed each strap at its two ends on the outline. Over two of the
SRAMs the macro grid adds two further ``vccd1`` stripes on met5
(y = 800.70 and 2,718.30 um in revision A), which are part of the supply
pins too; nothing else of the block uses met5. In revision B the straps
that ended on the old south edge end on the new one, and every strap keeps
its y position.

The block's own static IR drop is 0.52% per rail in revision A (9.4 mV,
run s06, with 5 mW for each SRAM), against the specification's 3%. The
drops of the two levels add, so your grid may use up to 2.48% from the
pads to the strap ends. Revision B's own drop is 0.55% (10.0 mV, run
s07), which leaves 2.45%.

The block's power, as sign-off computes it for release 1.3, is given
below. It is taken at tt_025C_1v80 on the testbench's sustained workload
(``test=workload``, 306.6 us, one 256-bin frame every 256 cycles), with
``clk`` at 13.333 ns and ``ring_clk`` at 40 ns. The activity of every pin
comes from a simulation of the routed netlist without cell delays.

.. list-table::
   :header-rows: 1

   * - Share (mW)
     - Revision A
     - Revision B
   * - Logic: clock network, registers, other gates
     - 27.70: 10.59, 10.42, 6.69
     - 29.51: 12.39, 10.46, 6.65
   * - SRAMs by their Liberty models (eight macros)
     - 29.50
     - 29.51
   * - SRAMs by the assumption of 5 mW each
     - 40.00
     - 40.00
   * - Total (run s11)
     - 97.20
     - 99.02

The total is an estimate, because 69.5 mW of it is the SRAMs' share.
Sign-off adds the 5 mW assumed for each SRAM to the power that the SRAMs'
own Liberty models give at tt, and neither comes from a characterized
model of the macro, so use the logic's share as the measured part and
take the SRAM figure as a bound until your SRAM power is known. The figure
leaves out leakage at the slow and fast corners (at tt the whole block
leaks 0.12 mW), glitch power, which a simulation without delays cannot
show, and the chip's clock tree up to the block's clock pins. Revision B's
clock network takes 1.8 mW more than revision A's. Its tree is its own,
built for the shorter outline, and this difference was not analysed
further.


Scan
====

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``ring_clk`` flops,
so no chain crosses a clock domain, and their pins are timed on the same
clocks. Shift runs with ``scan_mode`` and ``scan_en`` high and both clocks
at 25 MHz, treated as unrelated. ``scan_mode`` bypasses the reset
synchronizers, so the reset pins control every flop directly, and
``scan_en`` is also the test enable of every clock gate. Both are static
test controls, not registered at the pin, and must be held at 0 in
functional mode. Revision B keeps revision A's chains.
