==================
aclr_sem interface
==================

The block has five interfaces: samples from the down-converter, the retune
handshake with the LO controller, the trace readout to the acquisition
memory controller, two flags to the trigger block and a stop on the
register ring. The first four run on ``clk`` (75 MHz), the ring stop on
``ring_clk`` (25 MHz, asynchronous). The arithmetic behind every result is
given in *aclr_sem specification*, section Arithmetic.


Ports
=====

Budgets are the external input or output delay at the slow corner,
counted from the mean clock arrival at the block's registers. Every port
is driven by a sky130_fd_sc_hd__buf_4 and loaded with 20 fF. In scan shift
both clocks run at 25 MHz and are treated as unrelated, and every port has
16 ns in and out. The Reset column gives the value an output takes while
its domain is in reset. Outputs marked "none" are data that are only valid
with their valid signal.

.. list-table::
   :header-rows: 1
   :widths: 16 5 5 6 8 10 6 44

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget (ns)
     - Reset
     - Function
   * - ``clk``
     - in
     - 1
     - west
     -
     -
     -
     - 75 MHz clock
   * - ``rst_n``
     - in
     - 1
     - west
     -
     -
     -
     - Asynchronous active-low reset of the ``clk`` domain
   * - ``iq_valid``
     - in
     - 1
     - west
     - ``clk``
     - 5.3 in
     -
     - Sample strobe, at most one sample in any two consecutive cycles
   * - ``iq_i``
     - in
     - 16
     - west
     - ``clk``
     - 5.3 in
     -
     - In-phase sample, signed
   * - ``iq_q``
     - in
     - 16
     - west
     - ``clk``
     - 5.3 in
     -
     - Quadrature sample, signed
   * - ``iq_span_start``
     - in
     - 1
     - west
     - ``clk``
     - 5.3 in
     -
     - Marks the first sample of a span, valid with ``iq_valid``
   * - ``lo_req``
     - out
     - 1
     - west
     - ``clk``
     - 6.7 out
     - 0
     - Retune request
   * - ``lo_span``
     - out
     - 4
     - west
     - ``clk``
     - 6.7 out
     - none
     - Requested span, held while ``lo_req`` is high
   * - ``lo_ack``
     - in
     - 1
     - west
     - ``clk``
     - 6.7 in
     -
     - Retune acknowledge
   * - ``lo_ack_span``
     - in
     - 4
     - west
     - ``clk``
     - 6.7 in
     -
     - Span that the LO tuned, valid with ``lo_ack``
   * - ``rd_valid``
     - out
     - 1
     - south
     - ``clk``
     - 6.0 out
     - 0
     - Trace point valid
   * - ``rd_data``
     - out
     - 32
     - south
     - ``clk``
     - 6.0 out
     - none
     - Trace point value, FP32
   * - ``rd_index``
     - out
     - 11
     - south
     - ``clk``
     - 6.0 out
     - none
     - Trace point index
   * - ``rd_ready``
     - in
     - 1
     - south
     - ``clk``
     - 6.0 in
     -
     - Consumer ready, not registered
   * - ``flag_done``
     - out
     - 1
     - notch
     - ``clk``
     - 5.3 out
     - 0
     - One-cycle pulse when results are committed
   * - ``flag_limit_fail``
     - out
     - 1
     - notch
     - ``clk``
     - 5.3 out
     - 0
     - Mask result, a level
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     -
     -
     - 25 MHz ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     -
     -
     -
     - Asynchronous active-low reset of the ``ring_clk`` domain
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ``ring_clk``
     - 18 in
     -
     - Input beat valid
   * - ``ring_in_first``
     - in
     - 1
     - north
     - ``ring_clk``
     - 18 in
     -
     - Input beat is a header
   * - ``ring_in_data``
     - in
     - 16
     - north
     - ``ring_clk``
     - 18 in
     -
     - Input beat data
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ``ring_clk``
     - 18 out
     - 0
     - Output beat valid
   * - ``ring_out_first``
     - out
     - 1
     - north
     - ``ring_clk``
     - 18 out
     - 0
     - Output beat is a header
   * - ``ring_out_data``
     - out
     - 16
     - north
     - ``ring_clk``
     - 18 out
     - none
     - Output beat data
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - static
     -
     - Scan enable and test enable of every clock gate, 0 in the
       functional mode
   * - ``scan_mode``
     - in
     - 1
     - west
     -
     - static
     -
     - Bypasses the reset synchronizers, 0 in the functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - ``clk``, bit 15 ``ring_clk``
     - 5.3 in
     -
     - Scan chain inputs, bit k feeds chain k
   * - ``scan_out``
     - out
     - 16
     - west
     - ``clk``, bit 15 ``ring_clk``
     - 5.3 out
     - none
     - Scan chain outputs, bit k ends chain k

Every functional input except ``rd_ready`` and ``ring_in_*`` is captured
by a register at its pin, with no logic in front. Every output comes
straight from a register. ``scan_en`` and ``scan_mode`` are static test
controls and are not registered. ``rd_ready`` drives the load enables of
the readout's output registers and its skid buffer through one gate,
because a valid/ready
handshake needs the consumer's ready in the same cycle. Its budget leaves
about 6.5 ns for that path. ``ring_in_*`` pass through the stop's decode
and insertion multiplexer into the stop's single stage register, with
about 21 ns left on the 40 ns ring clock.

Only ``lo_req``, ``rd_valid``, the flags, ``ring_out_valid`` and
``ring_out_first`` are reset. ``lo_span``, ``rd_data`` and ``rd_index``
keep their value through ``rst_n``, so an asynchronous reset withdraws a
valid signal but never changes data that a consumer is sampling.
``ring_out_data`` can change at any ``ring_clk`` edge at which
``ring_out_valid`` is low, during ``ring_rst_n`` too. Data outputs are
unknown until their first load. ``scan_out`` is tied to 0 in the RTL and
is driven by the scan chains after their insertion.


Samples
=======

The down-converter presents a sample on ``iq_i`` and ``iq_q`` with
``iq_valid`` high for one cycle. At most one sample may come in any two
consecutive cycles, and gaps are allowed. ``iq_span_start`` marks the
first sample of a span and is only looked at while ``iq_valid`` is high.

When the sequencer raises ``lo_req`` for a span, the framer is armed and
waits for the next marked sample. The marker of a span must therefore come
in the cycle in which ``lo_req`` rises or later, and the down-converter
must mark the first sample after each acknowledge. A marker sent before
``lo_req`` rises and never repeated leaves the block waiting in phase 1,
with no error bit and no time-out. Samples before the marker are ignored,
and so are further markers until the next request. Which frames of a span
count is set out in *aclr_sem specification*, section Framing. When every
frame is eligible, a span uses (SETTLE + 2\ :sup:`AVG` + 1) x N/2 samples
from the marker on. Samples after the end of a span, and samples while no
span is armed, are ignored.


LO handshake
============

The retune handshake is four-phase, with the span number echoed by the LO
controller. For every span i = 0 to LAST_SPAN the sequencer does the
following:

1. It waits until ``lo_ack`` is low.
2. It drives ``lo_span`` = i and raises ``lo_req``. ``lo_span`` is held
   while ``lo_req`` is high.
3. The LO controller tunes and raises ``lo_ack`` with ``lo_ack_span`` = i.
4. The sequencer accepts the acknowledge and lowers ``lo_req``. The LO
   controller then lowers ``lo_ack``.

The acknowledge is a level, not an edge. ``lo_ack`` and ``lo_ack_span``
are registered at the pins. In every cycle in which ``lo_req`` is high and
the registered ``lo_ack`` is high, the registered ``lo_ack_span`` is
compared with i. A match accepts the acknowledge. A mismatch marks a stale
acknowledge, and the sequencer then sets ERROR.LO_MISMATCH, lowers
``lo_req``, waits for ``lo_ack`` low and raises ``lo_req`` again for the
same span. The framer is armed again, so the span needs a new marker.

``lo_req`` rises at the earliest in the second cycle after a cycle in
which ``lo_ack`` is low at the pin. After ``rst_n`` the sequencer does not
raise ``lo_req`` until it has seen ``lo_ack`` low. The LO controller may
take any number of cycles for each step.


Trace readout
=============

After the mapper has committed its results, the readout sends trace
points 0 to 2047 in order with ``rd_index`` = point and ``rd_data`` = its
FP32 value. A point is transferred at a rising edge of ``clk`` at which
``rd_valid`` and ``rd_ready`` are both high. ``rd_valid`` may rise before
``rd_ready``, and ``rd_ready`` may be high or low at any time. While
``rd_valid`` is high and ``rd_ready`` low, ``rd_data`` and ``rd_index``
stay stable and ``rd_valid`` stays high. ``rd_valid`` may be low between
transfers. Every index is sent exactly once. The sweep ends after the
transfer of point 2047. If the consumer never takes the points, the block
stays in the readout phase until ``rst_n``.


Flags
=====

``flag_done`` pulses for one cycle when the results are committed.
``flag_limit_fail`` is set at the same edge to the mask result and stays
until the next accepted START clears it. Both are 0 after ``rst_n``.


Register ring
=============

Packets
-------

A packet has three beats, each with ``ring_in_valid`` high, in
consecutive cycles. The header beat also has ``ring_in_first`` high, the
other two have it low.

.. list-table::
   :header-rows: 1

   * - Beat
     - first
     - data[15:0]
   * - 1 (header)
     - 1
     - [15:14] command, [13:10] stop, [9:0] word address
   * - 2
     - 0
     - data[31:16]
   * - 3
     - 0
     - data[15:0]

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - 0
     - Write request
   * - 1
     - Read request (data beats present and ignored)
   * - 2
     - Read response with the data
   * - 3
     - Error response, data 0

This stop is number 5.

Stop behaviour
--------------

The stop forwards every beat that is not taken off with one cycle of
latency (``ring_out_*`` come from the stage register). It takes off
requests (command 0 or 1) whose stop field is 5, and their slots go out as
idle beats (``ring_out_valid`` low). A request takes effect with its third
beat. Requests are carried out in the order they arrive.

A response header carries command 2 or 3, stop 5 and the request's
address, and the two data beats follow. Responses go out in the order of
the reads. A response starts only in a cycle whose input beat is not
forwarded (an idle beat, or a beat of a request to this stop that is taken
off) and while the bypass FIFO is empty. Beats to be forwarded that arrive
under the response's second and third beats go into a two-entry bypass
FIFO. In every cycle in which no response beat is sent, the bypass FIFO
sends its oldest beat, whatever the input beat, and the input beat is
pushed into it if it is forwarded. The FIFO therefore grows only under a
response's last two beats and never past two entries. Beats of a request
to this stop that arrive during an insertion are taken off directly and
never enter the bypass FIFO. No beat is lost or reordered.
``ring_out_first`` marks every header beat the stop sends, forwarded or
inserted. Because a response needs an input beat that is not forwarded,
the ring must carry idle beats (or requests to this stop) for responses
to leave. How long a read takes to be answered depends on the clock phases
and the traffic, and a testbench must not assume a fixed figure.

Every packet on the ring must be three consecutive beats. This is a
requirement on the ring master and on every stop, and this stop keeps it
for every packet it sends, apart from a packet cut short by a reset or by
a new header. A packet with an idle beat inside it is outside the
protocol, and a response may then be inserted into the gap.

After ``ring_rst_n`` the stop ignores beats until one with
``ring_in_valid`` and ``ring_in_first`` both high. ``ring_in_first`` is
ignored while ``ring_in_valid`` is low. A valid beat with
``ring_in_first`` high always starts a new packet, and an incomplete packet
in progress is discarded. If that packet was for another stop, its beats
have already been forwarded and the new packet is forwarded normally. A request for this stop that is cut
short has no effect and gets no response.

Crossing to the ``clk`` domain
------------------------------

Requests cross to the ``clk`` domain through a four-entry asynchronous
FIFO (write flag, address, data), and responses come back through an
eight-entry one (data, error flag). Each FIFO side is reset only by its
own domain, and both FIFOs are empty when either domain leaves reset, as
set out in *aclr_sem specification*, section Clocks, resets and modes.

The stop keeps the headers of up to eight unanswered reads, and the
response FIFO has one entry for each, so the register side never waits to
return a response. The four-entry request FIFO therefore does not fill
while the ``clk`` domain runs. Each FIFO's full flag is a register of its write
clock, so after the other side takes an entry the FIFO still reports full
until the write-clock edge after the one on which the synchronized read
pointer moves, one edge later than in release 1.1.

Writes are posted and get no response. A write that finds the request FIFO
full or the ``clk`` domain in reset is dropped. Every complete read
request gets exactly one response. A ring master must not have more than
eight reads to this stop unanswered, and a read that arrives while eight
are unanswered is dropped without a response. A read gets an error
response when it arrives while the ``clk`` domain is in reset, when it
finds the request FIFO full, or when the ``clk`` domain enters reset
before its response has started (see Resets).

In the ``clk`` domain a read returns the register's value at the moment it
is carried out. Reads have no side effects.


Registers
=========

Addresses are 10-bit word addresses of 32-bit words. Reserved bits read 0
and ignore writes. Unmapped addresses read 0 and ignore writes. Every
register resets to 0 except ID, which is a constant, and COEFF, which is
memory and is undefined until written. A read of an RW register returns
the value last written to its fields.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - Address
     - Register
     - Access
     - Bits
     - Field
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0xAC5E0100 OR log2 N (0xAC5E0108 at N = 256, 0xAC5E0107 at N = 128)
   * - 0x001
     - CTRL
     - W
     - [0]
     - START, write 1 to start a sweep. Reads 0.
   * - 0x002
     - STATUS
     - RO
     - [0]
     - busy (phase not 0)
   * -
     -
     -
     - [1]
     - done, set at commit, cleared by the next accepted START
   * -
     -
     -
     - [2]
     - limit_fail, equal to ``flag_limit_fail``
   * -
     -
     -
     - [6:4]
     - phase (table below)
   * -
     -
     -
     - [11:8]
     - span being measured, meaningful in phase 1
   * - 0x003
     - ERROR
     - RW1C
     - [6:0]
     - sticky error bits (table below)
   * - 0x004
     - SWEEP
     - RW
     - [3:0]
     - LAST_SPAN, spans 0 to LAST_SPAN are measured
   * -
     -
     -
     - [7:4]
     - SETTLE, eligible frames discarded per span
   * -
     -
     -
     - [10:8]
     - AVG, 2\ :sup:`AVG` frames accumulated per span
   * -
     -
     -
     - [14:12]
     - NCH, number of channels (0 to 5)
   * -
     -
     -
     - [18:16]
     - MAIN, reference channel of the relative results
   * - 0x005
     - MARGIN
     - RW
     - [15:0]
     - limit margin, signed, 1/256 dB
   * - 0x010 + i
     - SPAN[i], i < 16
     - RW
     - [10:0]
     - point offset O of span i
   * -
     -
     -
     - [18:16]
     - bins per point minus 1
   * - 0x020 + c
     - CH_RANGE[c], c < 5
     - RW
     - [10:0]
     - center C
   * -
     -
     -
     - [26:16]
     - half-width H
   * - 0x028 + c
     - CH_STEP[c]
     - RW
     - [15:0]
     - step Z, unsigned Q8.8
   * - 0x030 + i
     - SEG_RANGE[i], i < 16
     - RW
     - [10:0]
     - start S
   * -
     -
     -
     - [26:16]
     - end E (inclusive)
   * -
     -
     -
     - [31]
     - enable
   * - 0x040 + i
     - SEG_LEVEL[i]
     - RW
     - [15:0]
     - level L, signed, 1/256 dB
   * - 0x050 + i
     - SEG_SLOPE[i]
     - RW
     - [23:0]
     - slope G, signed, 2\ :sup:`-16` dB per point
   * - 0x080 + c
     - CH_POWER[c]
     - RO
     - [31:0]
     - channel power P_c, FP32
   * - 0x088 + c
     - CH_DB[c]
     - RO
     - [15:0]
     - abs_c, signed, 1/256 dB
   * -
     -
     -
     - [31:16]
     - rel_c, signed, 1/256 dB
   * - 0x090 + i
     - SEG_RESULT[i]
     - RO
     - [15:0]
     - worst margin, signed, 1/256 dB
   * -
     -
     -
     - [26:16]
     - point of the worst margin
   * - 0x0A0
     - PERF_BINS
     - RO
     - [31:0]
     - FFT output bins of accumulated frames in the last sweep,
       (LAST_SPAN + 1) x 2\ :sup:`AVG` x N
   * - 0x0A1
     - PERF_BIN_CYCLES
     - RO
     - [31:0]
     - sum over spans of (cycle of the last accumulated bin - cycle of the
       first accumulated bin + 1), counted at the FFT output
   * - 0x0A2
     - PERF_DRAIN_MAX
     - RO
     - [31:0]
     - maximum over accumulated frames of (cycle of the frame's last trace
       write - cycle of its last FFT output bin), at most 10. A frame whose
       last trace write comes before its last bin (last bins dropped)
       counts 0.
   * - 0x0A3
     - PERF_MAPPER_CYCLES
     - RO
     - [31:0]
     - cycles of the mapper's point pass, from the first point's first
       slot to the end of the last point's slots (6,144 at full rate)
   * - 0x100 + n
     - COEFF[n], n < 256
     - RW
     - [31:0]
     - word n of ``u_coeff``: window weight in [15:0] for n < N/2, RRC
       weight (FP32) for n >= 128

Result registers (CH_POWER, CH_DB, SEG_RESULT) and the PERF registers
change only at commit and are cleared by ``rst_n``. Between a START and
the next commit they hold the previous sweep's values. COEFF words are read
and written through port 0 of ``u_coeff`` and can be read at any time.

.. list-table::
   :header-rows: 1

   * - Phase
     - STATUS[6:4]
     - Activity
   * - Idle
     - 0
     - waiting for START
   * - Spans
     - 1
     - clear pass, retunes and frames of every span
   * - Drain
     - 2
     - last accumulated frame on its way to the trace
   * - Mapper
     - 3
     - channel integration and mask check
   * - Readout
     - 4
     - trace readout on ``rd_*``

ERROR bits are sticky. Writing 1 to a bit clears it, and writing 0 leaves
it. If an event sets a bit in the same cycle as a write clears it, the bit
stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - COEFF_BUSY
     - a COEFF write arrives between an accepted START and the commit. The
       write is dropped.
   * - 1
     - CONFIG_BUSY
     - a write to SWEEP, MARGIN, SPAN, CH_RANGE, CH_STEP, SEG_RANGE,
       SEG_LEVEL or SEG_SLOPE arrives between an accepted START and the
       commit. The write is dropped.
   * - 2
     - CHANNEL
     - START is refused because NCH > 5, or MAIN >= NCH with NCH > 0, or
       two channels c and c + 3 (both below NCH) cover a common point
   * - 3
     - SEGMENT
     - START is refused because an enabled segment has S > E, or enabled
       segments are out of order or overlap (E_i < S_j is required for
       enabled i < j)
   * - 4
     - START_BUSY
     - START arrives while busy (any phase but idle). START is ignored,
       and the channel and segment checks are not made.
   * - 5
     - OVERRUN
     - a sample overwrote a history word before it was read
   * - 6
     - LO_MISMATCH
     - an acknowledge carried the wrong span. The request was withdrawn
       and made again.

A channel covers points max(0, C - H) to min(2047, C + H). Each failing
check of a START that arrives while idle sets its own bit. A refused
START changes nothing else. The block stays idle, and done,
``flag_limit_fail`` and the results keep their values.


Sweep sequence
==============

1. A START is accepted when the block is idle and the channel and segment
   checks pass. The block enters phase 1, starts the 512-cycle clear pass
   of the trace and clears done and ``flag_limit_fail``.
2. For each span i = 0 to LAST_SPAN it runs the LO handshake and arms the
   framer. Frames count once the acknowledge for span i has been accepted
   and the clear pass has ended. The span ends when its 2\ :sup:`AVG`-th
   accumulated frame has entered the FFT. The next span's request follows
   once ``lo_ack`` is low.
3. After the last span the block is in phase 2 until the last accumulated
   frame's last trace write.
4. In phase 3 the mapper makes its pass over the trace. At its end the
   results are committed. The commit is the clock edge at which the result
   registers load. In the cycle after it, the commit cycle, ``flag_done``
   is high, ``flag_limit_fail`` holds the mask result, done is set and the
   block is in phase 4.
5. In phase 4 the readout sends points 0 to 2047. The block returns to
   phase 0 in the second cycle after the transfer of point 2047.


Resets
======

``rst_n`` and ``ring_rst_n`` can each be asserted alone at any time. The
effect of each is given in *aclr_sem specification*, section Clocks,
resets and modes. No port accepts a transfer while the logic behind it is
in reset.

No register of one domain takes the other domain's reset. The ring stop
takes a response from its FIFO on the ``ring_clk`` edge that sends the
header, and the register unit takes a request on the ``clk`` edge where it
is idle and the request FIFO is not empty. A reset of the other domain can
change neither FIFO side between those edges, so a reset edge at any phase
leaves each response and request either taken whole or not taken. In
release 1.0 the other domain's reset cleared these FIFO sides
asynchronously, and an edge within the setup window of those clock edges
could send a stale word without an error flag or carry out a corrupted
write.

The ring stop sees a ``clk`` reset at most three rising ``ring_clk``
edges after ``rst_n`` falls. A response whose header leaves the stop
before then may carry data, and a response that has started always
completes its three beats. Every read still unanswered when the stop sees
the reset gets an error response, in the order of the reads.

The ``clk`` domain leaves reset at the second rising ``clk`` edge after
``rst_n`` rises. It is then idle with ``lo_req`` and ``rd_valid`` low, and
it does not raise ``lo_req`` before a new START. The ring stop sees the end
of the ``clk`` reset through its reset handshake. A request whose header
beat is sampled at the fifth rising ``ring_clk`` edge after ``rst_n`` rises
and at the seventh after it fell, or later, is served normally. A request
sampled earlier may be served normally or treated as arriving during
reset. Release 1.0 served from the fifth edge after the rise alone; the
handshake needs the longer time only after pulses shorter than about three
``ring_clk`` periods.

The stop leaves reset at the second rising ``ring_clk`` edge after
``ring_rst_n`` rises. If ``ring_rst_n`` rises away from a ``ring_clk``
edge, the first beat the stop takes is the one sampled at the third rising
edge, and it must be a header. While ``ring_rst_n`` is low
``ring_out_valid`` and ``ring_out_first`` are 0 and input beats are
ignored.


Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address
or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - Configuration or COEFF write while a sweep runs (from an accepted
       START to the commit)
     - Dropped, with CONFIG_BUSY or COEFF_BUSY set. Reads return the values
       in use. The commit cycle is already outside this window, so writes
       carried out in it or later (in the readout phase or idle) are
       accepted and apply to the next sweep.
   * - Configuration writes queued before a START on the ring
     - Carried out in ring order, so they apply to that sweep. Writes
       queued after the START are dropped if the START is accepted.
   * - START while busy, the readout phase included
     - Ignored, START_BUSY set. The sweep in progress is not affected.
   * - Readout against the next sweep
     - START is refused with START_BUSY from the commit cycle until the
       block is back in phase 0, so a START in the cycle of point 2047's
       transfer is refused and the trace never changes under the readout.
   * - Channels c and c + 3 that cover a common point (they use the same
       FMA slot)
     - START refused with CHANNEL set.
   * - Ring read while the ``clk`` domain is in reset
     - Error response. A write is dropped.
   * - Read in flight (in a FIFO or waiting for its response) when the
       ``clk`` domain enters reset
     - Error response, in order with the other responses, even if its data
       had already been read, unless its response had started before the
       stop saw the reset (see Resets).
   * - Write in flight when the ``clk`` domain enters reset
     - Carried out or dropped, depending on whether it had left the FIFO.
       Registers are cleared by the reset either way, so only a COEFF word
       can show the difference, and either outcome is correct.
   * - Reads and writes in flight when ``ring_rst_n`` is asserted
     - Lost, with no response, except that a write which the ``clk``
       domain takes within three ``clk`` edges of the reset is carried
       out. The ``clk`` domain keeps running.
   * - Ring packet arriving during a response insertion
     - Another stop's beats are held in the bypass FIFO and sent in order
       after the response. A request to this stop is taken off directly.
   * - ``ring_rst_n`` asserted in mid-packet
     - Outputs go idle at once, so a packet being sent is cut short.
       Downstream stops discard it at the next header. After the reset the
       stop waits for a header beat.
   * - A header beat arrives in the middle of a packet
     - The incomplete packet is discarded and the new one handled
       normally.
   * - Stale LO acknowledge (wrong ``lo_ack_span``) while ``lo_req`` is
       high
     - LO_MISMATCH set, request withdrawn, and made again for the same
       span after ``lo_ack`` is low.
   * - ``lo_ack`` high while ``lo_req`` is low
     - Ignored. The next request waits until ``lo_ack`` is low.
   * - ERROR bit set and cleared in the same cycle
     - The bit stays set.
   * - Trace word read and written
     - Never in one cycle. A point is read again N - 3 cycles after its
       write at the earliest, which simulation asserts.
   * - ``u_coeff`` port 0 (register access) and port 1 (framer or mapper)
     - Independent. Port 1 reads only in phases 1 and 2 (the framer, whose
       last frame's window reads fall in phase 2) and phase 3 (the
       mapper). Coefficient writes are dropped in all three, so a word is
       never read and written in one cycle.
   * - Samples while the framer is not armed, or before the marker
     - Ignored.
