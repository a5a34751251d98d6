======================
aclr_sem design review
======================

The architecture was reviewed against the requirements before design
work started. Each finding is a concrete case, worked through the plan,
that fails. Every fix is part of *aclr_sem specification*, *aclr_sem
interface* or *aclr_sem integration*. The last column names the testbench
run or the flow run that covers the case. The testbench runs are workload,
bpp, fastack, channels, ring, readout, reset_clk, reset_ring, errors,
spanstart, stress and scan. The flow runs are the floorplan check, placement timing, global
route and the power grid check.


Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At N = 256 with 3 bins per point and a grid anchored at shifted bin
       0, output bins 254, 255 and 0 share point 42. Bin 0 of the next
       frame reads the point before the write of bins 254 and 255 lands,
       and after 16 frames the point is 4.3 dB low.
     - high
     - The grid starts a point at the DC bin, so each point is one
       contiguous run per frame and is read again N cycles after its
       previous read, N - 3 cycles after its write.
     - bpp (every bins-per-point value at both N, with the no-pending-write
       assertion)
   * - R2
     - With ``rd_ready`` low in cycles 0 to 9 and high from cycle 10, a pin
       register shows the block cycle 9's ready, so word 0 goes out twice
       and every later index shifts.
     - high
     - ``rd_ready`` drives the output load enables and a skid buffer
       through one gate, the one exception to registered inputs.
     - readout
   * - R3
     - At N = 128 without settling frames and with an acknowledge 3 cycles
       after the request, the first bins reach the trace about 380 cycles
       later, while the 512-cycle clear pass is still writing.
     - high
     - A frame counts only if it starts after the clear pass has ended.
     - fastack
   * - R4
     - The SRAM supply rings lie inside an obstruction frame up to met4, so
       the planned met3 straps cannot reach them and all eight macros
       float.
     - high
     - met5 straps in the chip's pattern (3.1 um, 180 um pitch per net)
       join the SRAM stripes and the met4 straps and are the supply pins.
     - power grid check
   * - R5
     - Point p lies in channels 0 and 1, point p + 1 only in channel 0.
       Packed use of the FMA gives channel 0 cycles t + 1 and t + 3 while
       its sum returns at t + 4, so the term of p is lost.
     - medium
     - Channel c always uses slot c mod 3, and a START whose channels c
       and c + 3 cover a common point is refused.
     - channels, errors
   * - R6
     - A read for this stop followed by another stop's packet. With
       registers at both pins and no logic between them, the stop cannot
       insert its response and still forward in one cycle.
     - medium
     - The decode and insertion multiplexer sit between the ``ring_in``
       pins and the stop's single stage register (about 21 ns).
     - ring
   * - R7
     - Posted writes every 3 ring cycles against a four-phase crossing
       that needs 7 to 8 ring cycles per word lose about one write in four.
     - medium
     - An asynchronous FIFO in each direction (four request entries, eight
       response entries), emptied on either reset, and ERROR.COEFF_BUSY for
       a coefficient write during a sweep.
     - ring, errors
   * - R8
     - ``rst_n`` alone during the retune of span 5, then a new sweep
       requests span 0. The LO's late acknowledge of span 5 is taken for
       span 0.
     - medium
     - The LO echoes the span on ``lo_ack_span``, only a matching
       acknowledge is accepted, and after reset the sequencer waits for
       ``lo_ack`` low.
     - reset_clk
   * - R9
     - ``rst_n`` alone during a readout with ``rd_ready`` high. Reset skew
       clears some data and index bits while ``rd_valid`` is still high,
       and the consumer stores a partly zeroed word.
     - medium
     - Only the valid, request and flag outputs are reset. Data and index
       outputs keep their value.
     - reset_clk
   * - R10
     - Port 1 address and select pins sit on the right face of the
       512 x 32 macro, so a trace bank flush with the east edge buries
       them.
     - medium
     - A channel on all four faces of every macro, the upper trace row
       mirrored (MX) towards the accumulator, and a buffer within about
       100 um of each read-data pin.
     - floorplan check, placement timing, global route
   * - R11
     - Revision A is at 41.8%. A tenth of the free area is a 122 um strip
       (44.4%), 47% needs about 233 um, and the plan had drawn neither.
     - medium
     - Revision B takes the strip that gives 47% over the L (229 um, from
       the areas at RTL freeze). Revision A keeps macros above 330 um and
       side pins above 350 um.
     - floorplan check on both outlines (runs s06 and b01), pin comparison
       of revision B


Second reading
==============

A second reading found six more cases. All of them held for the plan, and
all are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Another stop's packet arrives while a read response is being
       inserted. The plan had nowhere to keep its beats, so the packet was
       destroyed.
     - high
     - A bypass FIFO holds the arriving beats and sends them in order after
       the response. It has two entries (see T12).
     - ring
   * - S2
     - The down-converter still sends old-span samples after a retune. The
       span-start marker had no defined effect, so those samples could
       enter frames of the new span.
     - high
     - The framer builds frames from the first marked sample after the
       request, and only frames that start after the marker, the matching
       acknowledge and the end of the clear pass count.
     - spanstart
   * - S3
     - ``ring_rst_n`` is asserted while a packet passes the stop. After the
       reset the stop takes a data beat for a header, and it stays
       misaligned with the other stops.
     - high
     - First-beat signals ``ring_in_first`` and ``ring_out_first`` mark
       every header, and a header always starts a new packet.
     - reset_ring
   * - S4
     - ``rst_n`` alone during a retune, then the new request meets a stale
       acknowledge with the wrong span held high. The sequencer waits for
       a matching acknowledge and the LO for the request to fall, so the
       handshake deadlocks.
     - high
     - On a mismatched acknowledge the request is withdrawn, the sequencer
       waits for ``lo_ack`` low and requests again.
     - reset_clk
   * - S5
     - A CH_RANGE write during a sweep takes effect after the START checks,
       so channels c and c + 3 can overlap in the mapper and break the
       accumulator's hazard rule.
     - medium
     - Writes to every configuration register are dropped from START to
       commit, with the sticky bit ERROR.CONFIG_BUSY.
     - errors
   * - S6
     - A ring read is in flight when the ``clk`` domain resets. The FIFOs
       are emptied and the read never gets a response.
     - medium
     - The ring domain keeps the headers of unanswered reads and answers
       each with an error response.
     - reset_clk

Cases S1, S3 and S6 change the ring interface, which gains the two ports
``ring_in_first`` and ``ring_out_first``. That is a change of the
architecture, so the revised specification was reviewed again.


Review of the revised specification
===================================

The revised specification was reviewed against the requirements by readers
who had no part in it and worked only from the requirements and these
documents. T1 to T13 are cases raised against the text, and T14 to T20
are gaps that it left open. Where the RTL already behaved as decided, only
the documents changed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A reset pulse shorter than a ``ring_clk`` period falls between two
       ``ring_clk`` edges. The ring side keeps its FIFO pointers while the
       ``clk`` side clears its own, and stale requests are replayed.
     - high
     - No change, because the design already handles it. Each reset is
       asserted asynchronously into both sides of both FIFOs and into the
       ring side's reset synchronizer for the ``clk`` domain, and each side
       releases through its own two flops. Any pulse empties both FIFOs
       and lasts at least two ``ring_clk`` cycles at the ring side.
     - reset_clk, reset_ring (1 ns pulses)
   * - T2
     - Eight reads are outstanding against a four-entry response FIFO. The
       register side stalls, the request FIFO fills behind it, and a posted
       write after the eight reads is dropped without an error.
     - high
     - RTL changed. The response FIFO has eight entries, one per unanswered
       read, so the register side never stalls. The request FIFO keeps four
       entries.
     - ring (eight reads, then writes back to back)
   * - T3
     - The drain rule of the bypass FIFO could be read two ways, and a
       response could be inserted into a packet that has an idle beat
       inside it.
     - medium
     - Specification corrected. The FIFO sends its oldest beat in every
       cycle without a response beat. A response starts only on an input
       beat that is not forwarded, with the FIFO empty. A packet must be
       three consecutive beats, so one with an idle beat inside it is
       outside the protocol.
     - ring
   * - T4
     - The LO acknowledge was described both as an edge and as a level. Read
       as an edge, a stale acknowledge that rises just before the new
       request never rises again, and the handshake deadlocks.
     - medium
     - Specification corrected. The acknowledge is a level and is compared
       in every cycle with ``lo_req`` high. A mismatch withdraws the
       request, which is raised again once ``lo_ack`` is low.
     - reset_clk (acknowledge rising one cycle before the new request)
   * - T5
     - A read is answered just as ``rst_n`` falls. Nothing said whether its
       response may still carry data or must be an error.
     - medium
     - A response whose header leaves before the stop sees the reset (at
       most three ``ring_clk`` edges) may carry data, and a started
       response always completes. Every read still unanswered then gets an
       error response.
     - reset_clk
   * - T6
     - The history address of a span's samples was not given, so a frame's
       read addresses could not be checked against the marker.
     - medium
     - Specification corrected. The write address runs free modulo 512 and
       is never reset on arming. Frame k starts at the marked sample's
       address plus k N/2.
     - no test (wording)
   * - T7
     - The requirements ask for a tenth of the free area (a 122 um strip,
       44.4%) and for about 47% (a 233 um strip, 19% of the free area),
       which cannot both be met exactly.
     - medium
     - No change to the strip. The 47% strip also cedes at least a tenth.
       Revision B is built to this reading as a stated assumption, which
       *aclr_sem integration* gives.
     - floorplan check on both outlines (runs s06 and b01), utilization
       47.3% (run b01)
   * - T8
     - Two statements were wrong. A point is read again N - 3 cycles after
       its write, not N. The framer also reads ``u_coeff`` port 1 in phase
       2, for the window of the last frame.
     - low
     - Specification corrected. The phase 2 reads are safe because
       coefficient writes are dropped until the commit.
     - bpp (trace assertion)
   * - T9
     - A frame whose last bins are dropped has its last trace write before
       its last FFT bin, and PERF_DRAIN_MAX had no value for it.
     - low
     - Specification corrected. Such a frame counts 0.
     - no test (wording)
   * - T10
     - With one bin per point and span i + 1 one point lower than span i,
       the last point of a frame equals the first point of the next, which
       the specification said could not happen.
     - low
     - Specification corrected. A point closes at the frame's last bin, so
       same-point combining never crosses a frame boundary.
     - spanstart
   * - T11
     - The trace group's box was not derived. Under the notch alone the
       side channels would share 24 um, less than the channel every macro
       face needs.
     - low
     - Specification corrected. The rows lie between 330 and 1,250 um with
       about 87 um between them, and the banks may extend west of
       x = 1,450 um.
     - floorplan check
   * - T12
     - The three-beat bypass FIFO never holds more than two beats, so one
       entry is never used.
     - low
     - RTL changed. The FIFO has two entries. It grows only under a
       response's last two beats and sends one beat in every later cycle.
     - ring
   * - T13
     - The statements on the scan ports disagreed on their clocks, their
       budgets and whether they are registered at the pin.
     - low
     - Specification corrected. ``scan_en`` and ``scan_mode`` are static
       and not registered. ``scan_in`` and ``scan_out`` are timed on
       ``clk``, chain 15 on ``ring_clk``. Only functional inputs are
       registered at the pin.
     - no test (wording)
   * - T14
     - A configuration write or START carried out in the commit cycle had no
       defined outcome.
     - gap
     - Carried out as in phase 4, because the commit cycle is outside the
       drop window. START is refused until the block is back in phase 0,
       so a START in the cycle of point 2047's transfer is refused.
     - none
   * - T15
     - It was not said from which cycle the framer looks for the marker, so
       a marker in the cycle ``lo_req`` rises could count or not.
     - gap
     - Samples count from the cycle in which ``lo_req`` rises, and a marked
       sample in that cycle is the first that can count.
     - none
   * - T16
     - After ``ring_rst_n`` a beat with ``ring_in_first`` high and
       ``ring_in_valid`` low could be taken for a header.
     - gap
     - Beats are ignored until one with both high. ``ring_in_first`` with
       ``ring_in_valid`` low is ignored.
     - none
   * - T17
     - The fall of count_enable was not given, so a frame of the next span
       could seem eligible before its acknowledge.
     - gap
     - count_enable falls when the span's last frame has been issued, before
       the next request.
     - none
   * - T18
     - The down-converter sends its marker before ``lo_req`` rises and never
       again. The block then waits indefinitely, and nothing said so.
     - gap
     - No change. The block waits in phase 1 with no error bit or time-out,
       and the down-converter must mark the first sample after each
       acknowledge.
     - none
   * - T19
     - Nothing said whether a request beat for this stop that arrives
       during a response insertion enters the bypass FIFO.
     - gap
     - Such beats are taken off directly and never enter the bypass FIFO.
     - none
   * - T20
     - The constraints of the clock crossing were not given, so the bits of
       a Gray pointer could arrive in different synchronizer cycles.
     - gap
     - Every path between ``clk`` and ``ring_clk`` is bounded to 10 ns
       without clock latency, less than one ``clk`` period, and hold is
       removed between them. The reset pins are bounded to 12.9 ns (one
       ``clk`` period less its setup uncertainty) up to their reset
       synchronizers, as the functional constraints apply it; an earlier
       text gave 6 ns, which no constraint applied.
     - placement timing


Review of the reset crossings (release 1.1)
===========================================

Release 1.1 changes how the two domains' resets reach the crossing FIFOs
(see *aclr_sem specification*, section Clocks, resets and modes). The
change was reviewed like the plan: a reader with no part in it worked from
the requirements, the reset sections of the specification and interface
and the proposed change, and simulated each case against the RTL with
synchronizer models that resolve a changing input either way. R1 and R2
are the faults of release 1.0 that the change removes, R3 to R6 are the
review's findings, and R7 lists the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Release 1.0: ``rst_n`` falls within the setup window of the
       ``ring_clk`` edge that starts a response. The asynchronous clear of
       the ring side's read pointer changes the head entry while the edge
       samples it, and the response carries a stale word with no error
       flag.
     - high
     - Each FIFO side is reset only by its own domain, and held by flops of
       its own domain: a four-phase handshake for a ``clk`` reset, a
       synchronized level for a ring reset, and Gray pointer
       synchronizers of three flops.
     - ring reset test (fails on 1.0)
   * - R2
     - Release 1.0: ``ring_rst_n`` falls within the setup window of the
       ``clk`` edge on which the register unit takes a request. The
       asynchronous clear of the ``clk`` side's read pointer lets it load
       a mixture of two entries and carry out a corrupted write.
     - high
     - As R1.
     - ring reset test (fails on 1.0)
   * - R3
     - The ring side's hold was first a flop behind ``link_up``, so it
       stayed high for one ``ring_clk`` cycle after the ring side let go. A
       ``clk`` reset in that cycle took it as the acknowledge of the new
       reset, and with ``ring_clk`` at 55 ns or ``clk`` at 9 ns the
       pointers of the two sides then disagreed and a read returned 0
       without an error flag. At 75 and 25 MHz one ``clk`` period was left.
     - medium
     - The ``clk`` side samples the inverse of ``link_up`` itself, through
       a synchronizer that its own reset clears. Every case then passed at
       ``ring_clk`` of 55, 60 and 80 ns and at ``clk`` down to 3 ns.
     - ring reset test, at the nominal clocks and at ``ring_clk`` of 55
       to 80 ns and ``clk`` of 3 to 13.333 ns (run v05)
   * - R4
     - A write waiting in the request FIFO when ``ring_rst_n`` falls is
       still carried out if the ``clk`` side takes it within the three
       ``clk`` edges before it sees the ring reset. The documents promised
       that such writes are lost.
     - medium
     - The documents now say so. Losing them would need the asynchronous
       clear across the domains that the change removes.
     - ring reset test
   * - R5
     - With ``scan_mode`` high and ``scan_en`` low, a reset pulse and ring
       traffic can leave a response in the response FIFO after its read
       was answered with an error, and the next read returns it with no
       error flag. Release 1.0 behaves the same way.
     - low
     - No change. Scan mode is not a functional mode; the specification
       says that the ring stop carries no register traffic then.
     - none
   * - R6
     - The documents still described release 1.0, and gave 6 ns for the
       reset pins where the constraints apply 12.9 ns.
     - low
     - Specification, interface and T20 corrected.
     - none
   * - R7
     - Held: each reset alone at every phase of the other clock, pulses from
       0.3 ns to 1 us, in mid-packet and during a response insertion, with
       the request FIFO full and with responses waiting, a response taken
       on the edge where ``link_up`` falls, overlapping resets in either
       order, a second reset at every phase of the first one's handshake,
       metastability on every synchronizer, clocks within 1.5% of nominal,
       scan shift, and the interface's promises on the first access after
       each reset. Two-flop pointer synchronizers fail these cases.
     - none
     - none
     - ring reset test, bench runs reset_clk and reset_ring

Review of the write order (release 1.2)
=======================================

Release 1.2 addresses each FIFO's storage with ``wr_index`` and gates it
with ``wr_full``, registers of the write clock that a reset cannot move
between edges (see *aclr_sem specification*, section Clocks, resets and
modes). A reader with no part in the change worked from the requirements,
the reset sections of the specification and interface and the proposed
patch. The reader simulated the ring reset test with monitors on both
write sides, directed cases on the FIFO alone in RTL and on a synthesized
netlist of it, random traffic without resets and one scan-mode case on the
ring stop. In RTL a reset reaches every flop at once, so the cases of a
late push held the push high across the write edge after the reset fell.
Timing-check violations, metastability and stopped clocks were reasoned
about, not simulated. W1 to W4 are the reader's findings, and W5 lists the
cases that held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With ``scan_mode`` high, a reset pulse that ends between two write
       edges lets a push through at an edge inside the pulse, which moves
       ``wr_index`` but not ``wr_count``. The next push then lands one
       entry ahead, and the other side takes an older word, so a write
       can be carried out twice. In the functional mode the push is low at
       every edge in reset (``link_up``, ``req_valid``), and the monitors
       counted no push in reset and no index mismatch in about 19,700
       request and 11,700 response pushes.
     - low
     - No RTL change. A gate that blocked the first push after a reset
       removed the case but delayed the ring side's first push by one
       edge, and the ring reset test then failed in all 26 runs. The
       specification's scan-mode paragraph now names the case, and the
       patch's comment no longer claims that ``wr_index`` follows
       ``wr_count`` at an edge in reset.
     - write order test, write index check (every write out of reset
       goes to the pointer's entry); the scan-mode case is not in a test
   * - W2
     - Release 1.1: the reset clears the write pointer before the flops
       that end the push, with entry 0 shown to the other side, and with
       the FIFO full after a lap. Entry 0, or the head of the full FIFO,
       is overwritten. A push that is unknown at that edge left the head
       unknown in the 1.1 netlist.
     - high
     - The change itself. In release 1.2 entry 0 and the head stay whole
       in every case, and the first push after the reset works.
     - write order test (fails on 1.1), gate-level late-reset sweeps
       (fail on 1.1)
   * - W3
     - ``wr_index`` and ``wr_full`` load from pointers that the reset
       clears asynchronously, so at the edge where a reset falls they can
       see their inputs change within the setup time. The gate-level
       reset test refuses these violations.
     - low
     - No change. Both registers load again on the next edge, which still
       lies in the reset while the push is low. The specification lists
       them with the other flops whose inputs a reset can move.
     - gate-level reset test (verdict recorded as it comes)
   * - W4
     - ``wr_full`` takes the read pointer one edge late, so a FIFO reports
       full one write edge longer than in release 1.1. The request FIFO
       refused up to 9 more requests a run in the ring reset test's cases
       that stall the ``clk`` side; at an 80% push rate the throughput
       fell 13%. A full flag of 0 always had room, and no push was lost.
     - low
     - The interface says so. Requests arrive at most once in three
       ``ring_clk`` edges, so the ring does not see the difference.
     - write order test, ring reset test
   * - W5
     - Held: each reset alone at every phase, overlapping resets, pulses
       of 1 ns, a second ``rst_n`` 0 to 3 cycles after the first, resets
       inside a request, the first access after each reset, unknown values
       of the new registers after power-up (cleared by the first edge in
       reset), resets while the other clock is stopped, and the crossing
       rules (only the last synchronizer stage feeds the new logic, and
       the three-flop margin of release 1.1 is kept).
     - none
     - none
     - ring reset test at all clock ratios, write order test


Review of the 83.3 MHz grade's plan (release 2.0)
=================================================

The plan of the grade (a new layout of both revisions at 12.0 ns in
release 1.3's outlines and pins, with the testbench fixed as released) was
read against the requirements and the project's flow, constraints and
specification before work on the grade began. G1 to G5 are its findings;
each is fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Revision A's floorplan sizes the die from the synthesized cell area
       at 42%. A grade netlist 1% larger widens the die to 2,950 um
       (8,378,000 um2, over the outline goal) and moves the notch to
       x = 1,475 um, with the flag, readout and ring pins.
     - high
     - The grade takes the die, core, notch, rows, macros and every signal
       pin from release 1.3's layout of the same revision
       (flow/floorplan.tcl and flow/pins.tcl in grade mode), and its
       floorplan stage fails on any row that differs. The grade's netlist
       is 7% larger than release 1.2's (45,357 against 41,334 cells).
     - frozen check (ports, pins, pin order, outline) against release
       1.3's DEF in both grade configurations; ``compare-pins-release``
       and its test
   * - G2
     - Spare groups placed after global placement with ``dont_touch``
       flops stop the tree builder, and revision B's flow reads revision
       A's final netlist, so B would carry A's 62 groups as loose cells
       beside its own 64.
     - medium
     - Spare flops are kept (``dont_touch``) only after the clock tree and
       its repair (flow/cts.tcl, ``spare_flop_pattern``); both revisions
       run the whole flow from the grade's synthesis, before any spare,
       and each places its own groups (grade/spares.tcl).
     - ``spare-distance`` on both grade layouts (group contents, ties and
       distances)
   * - G3
     - The SRAM grid adds two met5 ``vccd1`` stripes over the macros,
       which are supply pins of the block. A moved macro moves them, and
       neither the pin comparison (signal pins) nor the keep list sees it.
     - medium
     - Every macro stays where release 1.3 has it, and the power grid
       stage fails unless every met5 shape equals release 1.3's; the
       frozen table holds met5 with ``layers``.
     - frozen check with ``layers = ["met5"]`` in both grade
       configurations; the power grid stage's comparison
   * - G4
     - The period stands in files that the releases and the locked
       testbench share (the func SDC at 13.333 ns with its 12.9 ns reset
       bound, design.json, the bench script's +period_ns). Changed in
       place, releases 1.0 to 1.3 are timed at 12.0 ns and the lock fails.
     - high
     - The grade has its own SDCs (constraints/aclr_sem_83mhz.*),
       design.json and settings (grade/), and a bench command at 12.0 ns
       outside tb/ (grade/run_bench.sh).
     - rebuilds of releases 1.0 to 1.3 with their DEFs byte for byte, and
       the lock check (run r06)
   * - G5
     - The SRAMs' Liberty is typical only and times a read at about
       0.53 ns, while the specification allows 3 ns; with the SDC's 10%
       derate the logic after a read has about 2.1 ns at 12.0 ns, not the
       2.4 ns first planned, and the timer can pass a path that misses the
       allowance by 0.4 ns.
     - high
     - An own check (scripts/sram_read_check.py) that every path from an
       SRAM's read data keeps setup slack of at least the allowance less
       the timed delay, plus 0.3 ns; the grade's layout constraints assign
       the read arcs 3 ns, so that placement and repair work to it.
     - ``sram-read-check`` and its test on both grade layouts; the same
       check fails on release 1.3's layouts at their own period (run f01)

Review of the plan for release 2.1
==================================

The plan for release 2.1, which puts the 75 MHz part on release 2.0's
layouts, was reviewed before work on it began. H1 to H5 are its findings;
each is fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The clock latencies, scan chains and spare groups of release 2.0's
       layouts differ from release 1.3's (``clk`` at ss 3.215 ns in 1.3 B
       against 3.587 ns in 2.0 B, and 0.112 ns later at ff). A chip that
       swaps release 1.3 for 2.1 with no change at its level loses setup
       at the neighbours' inputs and hold at the block's inputs, and its
       scan patterns no longer fit.
     - high
     - *aclr_sem integration*, section Release 2.1, tells the chip what
       it keeps and what it must redo, with the table of model latencies
       against release 1.3's at ss and ff in both revisions.
     - ``make grade-latency`` (scripts/model_latency.py on both releases'
       timing models)
   * - H2
     - The GDS writer stamps the write time, so no rebuilt GDS equals
       release 2.0's bytes, and a digest check of the GDS cannot pass.
     - medium
     - Release 2.1 is identified by its final DEFs, which must have the
       digests that run r06 recorded (grade/release_2.0.md5).
     - ``release-digest`` on both layouts, and its test with a changed
       DEF and a path without a digest
   * - H3
     - The grade's floorplan reads release 1.3's DEF, so CI builds
       release 1.0's revision A through routing and three ECOs before the
       grade places, and two sub-makes can build the same folders at
       once.
     - medium
     - The grade's floorplan stages read a capture of release 1.3's
       floorplan (grade/floorplan_a.def, floorplan_b.def, written by
       scripts/capture_floorplan.py). A full build checks that a new
       capture of the rebuilt layout equals the committed one, and CI
       runs no release layout beyond detailed placement.
     - ``floorplan-capture-check`` and its test; the frozen check against
       the rebuilt release 1.3 layouts; the grade's DEFs rebuilt byte for
       byte from the capture (run r07)
   * - H4
     - The gate-level reset benches hard-code the 13.333 ns period, its
       3:1 phase with ``ring_clk`` and their sweep spans, so a run "at
       12.0 ns" would be another 13.333 ns run.
     - medium
     - The releases' benches stay as they are. Release 2.0's layouts get
       a copy with the ``clk`` period, the sweep spans and the phases as
       parameters (grade/gatesim/), and at 12.0 ns the phases of ``clk``
       against ``ring_clk`` over the 120 ns that ten ``clk`` and three
       ``ring_clk`` periods fill are swept.
     - ``make grade-gatesim`` on both layouts at both corners and both
       periods (run v08)
   * - H5
     - The 75 MHz and 83.3 MHz views and read-check tables of one layout
       would share output paths keyed by file dates, so the second clock
       can read the first one's files as up to date.
     - medium
     - The checks and views at 75 MHz (``CLOCK=75mhz``) write to folders
       of their own (``handoff_75mhz``, ``reports_75mhz``), and their
       rules rerun when the content of an input changes.
     - the views' checks and the read check at each clock (run s14)
