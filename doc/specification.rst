======================
aclr_sem specification
======================

The aclr_sem block measures adjacent-channel leakage (ACLR) and checks a
spectral emission mask in real time. It sits between the down-converter and
the acquisition memory controller of the measurement ASIC. The block takes
complex samples from the down-converter, transforms 50% overlapped,
windowed frames with a streaming FFT and adds their power into a 2,048-point
trace over a sweep of up to 16 spans. The LO controller retunes the
analyzer for each span. After the last span the segment mapper integrates
the power of up to five channels, checks every point against a 16-segment
mask, commits the results and signals the trigger block with the done and
limit-fail flags. The acquisition memory controller then reads the trace
out. You configure the block and read its results over the chip's register
ring.

The block is one flat level, ``aclr_sem``, in sky130hd with eight SRAM
macros. It is built in two revisions from the same netlist. Revision A has
the full L-shaped outline. Revision B cedes a strip along the south edge to
a neighbouring block.

The ports, registers and handshakes are specified in *aclr_sem interface*,
and the chip-level view in *aclr_sem integration*.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 75 MHz (13.333 ns)
     - every unit except the ring stop
   * - ``ring_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - ring stop and the ring side of the two crossing FIFOs

Timing is closed at ss_100C_1v60 with 400 ps setup and 50 ps hold
uncertainty and 5% OCV. Hold is also checked at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock periods
   * - func
     - 0
     - 0
     - ``clk`` 13.333 ns, ``ring_clk`` 40 ns
   * - shift
     - 1
     - 1
     - both clocks 40 ns (25 MHz), treated as unrelated

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low. Each is asserted asynchronously and released
through a two-flop reset synchronizer (``aclr_reset_sync``) in its own
domain, so the logic leaves reset on the second rising clock edge after the
pin rises. In scan mode the synchronizer is bypassed and the pin drives the
flops directly.

Neither domain's reset reaches the other domain's flops in the functional
mode. Each side of a crossing FIFO is reset by its own domain's reset and
held in reset by flops of its own domain, so its pointers and outputs
change only on its own clock edges or at its own reset.

A ``clk`` reset clears ``clk_done``. The ring side synchronizes it with two
flops into ``link_up`` and holds its sides of both FIFOs in reset while
``link_up`` is low. The ``clk`` side synchronizes the inverse of
``link_up`` back with two flops, sets ``clk_done`` once it sees the ring
side holding, and keeps its own FIFO sides in reset (``clk_hold``) until it
then sees the ring side release them. This four-phase handshake catches a
reset pulse of any width. Its synchronizer on ``clk`` is cleared by the
``clk`` reset and samples ``link_up`` itself, so a hold that the ``clk``
side sees after a reset is one that the ring side still applies.

A ``ring_clk`` reset reaches the ``clk`` side only as data of a two-flop
synchronizer, which holds the ``clk`` sides of both FIFOs in reset while it
reads the ring domain in reset. The ring domain stays in reset until the
second ``ring_clk`` edge after its pin rises, so the ``clk`` side always
sees the reset, and it clears its FIFO sides within three ``clk`` edges
(40 ns). The ring side's pointer synchronizers take their first sample
after the reset at the third ``ring_clk`` edge after the pin rises, over
80 ns after it fell. This direction therefore needs three ``clk`` periods
to be shorter than two ``ring_clk`` periods, which holds with a margin of
40 ns at 75 and 25 MHz.

The Gray pointers cross through three flops, one more than the handshake,
so a FIFO side is held in reset no later than it can see a pointer that
the other domain's reset has cleared. A pointer that jumps back to zero is
not a Gray step, and with two flops a side could read entries that were
never written.

Each FIFO's storage is written at the address held in ``wr_index`` while
``wr_full`` is low. Both are registers of the write clock without a reset.
At every write-clock edge they load the index that ``wr_count`` holds after
the edge, and whether the write pointer is then one lap ahead of the read
pointer as the last synchronizer stage showed it before the edge. A reset
clears ``wr_count`` between two edges but moves neither register, so a push
that a reset interrupts can write at worst the entry that it was pushing.
The other side is not shown that entry before its own reset, because the
pointers cross through three flops. With the FIFO full, ``wr_full`` stays
high through the reset and no entry is written. The order therefore holds
for every arrival order of a reset at the pointers and at the flops that end
the push, at every phase of the write clock, in both FIFOs. Release 1.1
addressed the storage with ``wr_count`` itself, and entry 0 stayed whole only
because the reset reached the flops that end the push 0.24 to 0.79 ns before
the write pointer at ff (run v06).

At every edge where a FIFO side is in reset its push is low: the request
FIFO's push needs ``link_up``, and the response FIFO's push needs
``req_valid`` from the request FIFO's ``clk`` side, which has the same reset.
A side leaves reset only on an edge of its own clock, so ``wr_index`` and
``wr_full`` load 0 at least once before the first push. Because ``wr_full``
samples the read pointer one edge late, a write side reports full for one
more write-clock edge after the other side reads. This costs nothing at the
ring's request rate.

Each reset is also asserted asynchronously within its own domain, so the
flops without a reset and the clock gates of that domain can see their
inputs change within their setup time when the reset falls. In the ring
stop these are the ``pending_error`` bits, the stop's clock gate, the FIFO
entry being pushed, ``wr_index`` and ``wr_full`` and, in the ``clk``
domain, the register unit's access registers and clock gates. None of them
is used before it is written again or while its domain is in reset: a
``pending_error`` bit is written when its read is queued, ``ring_out_data``
is read only with ``ring_out_valid``, the entry being pushed is never shown
to the other side, and ``wr_index`` and ``wr_full`` load again on the next
edge, which still lies in the reset, while the push is low. The stop's
clock gate and the register unit's gates are left as they are. A reset that
moves a gate's enable within its setup window can shorten one gated clock
pulse, which reaches only flops that are held in reset or whose values are
dead as above. Taking the enables off the reset would need a reset that is
asserted synchronously, which this scheme does not use.

In scan mode both pins reset both FIFO sides directly, so that the resets
are controlled from the pins while the chains shift. The ring stop carries
no register traffic in scan mode: after a reset pulse there, a read can be
answered with a response left over from an earlier read. A reset pulse that
ends before the next write-clock edge can also let a push through at an
edge inside the pulse, which leaves ``wr_index`` one entry ahead of
``wr_count``, so the next request or response is replaced by an older one
and a write can be carried out twice.

Release 1.0 asserted each domain's reset asynchronously into both sides of
both FIFOs, through a reset synchronizer of the other clock
(``u_clk_reset_at_ring``, ``u_ring_reset_at_clk``). The ``clk`` reset thus
cleared the ring side's read pointer of the response FIFO (``rd_count``,
``rd_gray``) and its synchronized write pointer between ``ring_clk``
edges. A response is taken from that FIFO on the ``ring_clk`` edge where
``reply_start`` is high: that edge loads ``reply_data`` from the head
entry, sends the header with its error flag, and advances ``reply_beat``
and ``pending_head``. If ``rst_n`` fell within the setup window of that
edge, the head entry and ``rsp_empty`` changed while the edge sampled them,
so the response could carry a mixture of the old head entry and entry 0,
with no error flag, and the flops could disagree on whether the response
had started. The ring reset cleared the ``clk`` side of the request FIFO in
the same way. The register unit takes a request on the ``clk`` edge where
it is idle and ``req_valid`` is high, loading the address, data and write
flag from the head entry. A ring reset within the setup window of that edge
could leave a mixture of the head entry and entry 0 behind, so the ``clk``
domain could carry out a write with a corrupted address or data. Release
1.1 removes both hazards.

Every path between ``clk`` and ``ring_clk`` is bounded by
``set_max_delay -ignore_clock_latency`` of 10 ns. That is less than one
``clk`` period, so the bits of a Gray pointer arrive in the same
synchronizer cycle. Hold is not checked between the two unrelated clocks.
In the functional mode the constraints bound each reset pin to 12.9 ns,
one ``clk`` period less its setup uncertainty, from the pin to the two
flops of its reset synchronizer and the scan bypass multiplexer, which are
all that it reaches in that mode. The bound keeps the buffering of an
asynchronous input within one clock period. From the synchronizer's second
flop to every flop of its domain the reset is timed as a recovery and
removal check of that domain's clock, which also keeps its distribution
within a clock period. Earlier versions of this document gave 6 ns, which
no constraint applied.

Either reset can be asserted while the other domain runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in its own domain
     - Effect seen from the other domain
   * - ``rst_n`` alone
     - The sweep is aborted at once. ``lo_req``, ``rd_valid`` and both
       flags go to 0. Configuration, results, PERF counters and error bits
       are cleared, and the coefficient memory keeps its contents. Samples
       are ignored.
     - The ring stop keeps forwarding other stops' packets and drops
       writes. It answers with an error response every read that arrives
       during the reset and every read still unanswered when it sees the
       reset (see *aclr_sem interface*, section Resets).
   * - ``ring_rst_n`` alone
     - The ring outputs go idle, both crossing FIFOs are emptied and packet
       framing is lost until the next header beat.
     - The ``clk`` domain finishes its sweep and keeps its configuration
       and results. A write waiting in the request FIFO is carried out if
       the ``clk`` domain takes it within three ``clk`` edges of the reset,
       and is lost otherwise.

No port accepts a transfer while the logic behind it is in reset. Samples
on ``iq_*`` are ignored, ``lo_req`` and ``rd_valid`` stay low, and ring
beats are ignored while ``ring_rst_n`` is low. Both crossing FIFOs are
empty when a domain leaves reset, so the first accesses after a reset work
normally.


Units and pipeline
==================

Samples enter the framer, which stores them in the history memory and
reads each frame back in bit-reversed order with the window applied. The
FFT transforms one sample per cycle. The power unit squares each bin, maps
it to a trace point, sums the bins of one point and converts the sum to
FP32. The accumulator adds each point value into the trace. After the
sweep the segment mapper reads the trace once, and the readout then sends
it out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance (module)
     - Function
   * - Framer
     - ``u_framer`` (``aclr_framer``)
     - Writes samples into ``u_history``, builds 50% overlapped frames,
       reads them bit-reversed and windows them with ``u_coeff``
   * - FFT
     - ``u_fft`` (``aclr_fft``)
     - Radix-2\ :sup:`2` decimation-in-time single-delay-feedback FFT, one
       sample per cycle, natural-order output, delay lines N/2 and N/4 in
       ``u_delay_hi`` and ``u_delay_lo``
   * - Power
     - ``u_power`` (``aclr_power``)
     - Squared magnitude, bin-to-point mapping, same-point combining, FP32
       conversion
   * - Accumulator
     - ``u_accum`` (``aclr_accum``)
     - FP32 read-modify-write into ``u_trace0`` to ``u_trace3``, clear
       pass, the trace read port for the mapper and the readout
   * - Segment mapper
     - ``u_mapper`` (``aclr_mapper``, ``aclr_fma``, ``aclr_db``)
     - Channel integration with an FP32 fused multiply-add, dB
       conversion, mask check
   * - Sequencer
     - ``u_seq`` (``aclr_seq``)
     - Sweep phases, retune handshake, settling and averaging counts,
       flags
   * - Readout
     - ``u_readout`` (``aclr_readout``)
     - Trace readout on ``rd_*``
   * - Registers
     - ``u_regs`` (``aclr_regs``)
     - Configuration and result registers, start checks, ``u_coeff``
       port 0
   * - Ring stop
     - ``u_ring`` (``aclr_ring``, ``aclr_async_fifo``)
     - Packet stop on the register ring and the two asynchronous FIFOs to
       ``u_regs``

SRAMs, clock gates and synchronizers sit behind wrappers
(``aclr_sram512``, ``aclr_sram256``, ``aclr_clock_gate``, ``aclr_sync``,
``aclr_reset_sync``). Every unit gates its own clock with one
``aclr_clock_gate`` that is enabled while the unit has work, including the
cycles its pipeline needs to drain. Register groups that load rarely
(configuration and results) get one gate per group, enabled by the group's
write strobe. The gate's test enable is ``scan_en``.

Throughput
----------

Samples arrive at most one every two cycles (37.5 MS/s). With 50% overlap
a frame advances by N/2 samples, so a new frame is complete every
N/2 x 2 = N cycles. The FFT takes one sample per cycle and therefore
sustains one N-bin frame every N cycles, which is one bin per cycle (at
N = 256, a frame every 3.41 us). Frames enter the FFT only at slot
boundaries. The FFT has a free-running counter modulo N, and a frame starts
when the counter is 0. A slot whose frame is not yet complete stays empty.

History depth
-------------

The bit-reversed read needs every sample of a frame until almost the end
of the frame, because the older half is read in the even cycles up to cycle
N - 2. The N words of a frame must therefore stay in the history for the N
cycles of its read, during which N/2 new samples arrive. That gives 1.5 N
words when the read starts as soon as the frame is complete. The read can
wait up to N - 1 cycles for its slot boundary, which adds up to N/2 - 1
samples, so the worst case is 2N - 1 words. At N = 256 this is 511 words,
and the 512-word history holds it. N = 512 would need at least 768 words
and so a second history macro, which is why this architecture takes
N = 128 or 256.

Latency from the last bin to the last trace write
-------------------------------------------------

A frame's last trace write must follow its last FFT output bin within 10
cycles. The pipeline uses 8 of them, which leaves two spare.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Square (Xr\ :sup:`2` + Xi\ :sup:`2`)
     - 1
   * - Sum and map to a point
     - 1
   * - Combine bins of one point
     - 1
   * - Convert to FP32
     - 1
   * - Trace read
     - 1
   * - FP32 add
     - 2
   * - Trace write
     - 1
   * - Total
     - 8

A point is read once per frame, so its next read comes at least N cycles
after the previous one, long after its write (see Trace accumulation). The
accumulator needs no forwarding path.

Segment mapper rate
-------------------

The mapper reads points 0 to 2047 in order at 3 cycles per point, so a pass
takes 3 x 2,048 = 6,144 cycles (81.9 us). Channel c always uses slot
c mod 3 of a point's three cycles, so a channel is used at most once every
3 cycles, and exactly every 3 cycles over its range. The FMA must therefore
return a sum within 3 cycles, or the next accumulation of that channel
reads a stale sum.
Channels c and c + 3 use the same slot and must not cover a common point,
which is checked when a sweep starts. A point then feeds at most three
channels, one per slot.


Arithmetic
==========

The reference model implements this section bit-exactly, and the RTL must
match it. ``>>>`` is an arithmetic shift (rounding toward minus infinity),
``sat16(x)`` clamps x to [-32768, 32767], and ``bitrev_L(j)`` reverses the
L = log2 N low bits of j.

Window
------

Coefficient word n (n < N/2) holds the unsigned weight w[n] in bits [15:0]
with the value w/65536. Sample position n in [0, N) uses w[n] for n < N/2
and w[N-1-n] otherwise. The windowed sample always fits 16 bits::

   yi = (xi * w + 32768) >>> 16
   yq = (xq * w + 32768) >>> 16

Framing
-------

Samples are written to the history in arrival order. The write address
advances with every sample written, wraps modulo 512 and is never reset
when the framer is armed. The sequencer arms the framer when it raises
``lo_req`` for a span. From the cycle in which ``lo_req`` rises, the framer
looks at the samples on the pins and ignores every one until the first with
``iq_span_start`` = 1. A marked sample in that first cycle is the earliest
that can count. The marked sample is sample 0 of the span. Further markers
are ignored until the framer is armed again.

Frame k of a span holds span samples k N/2 to k N/2 + N - 1, so it starts
at the marked sample's history address plus k N/2. In FFT input cycle j
(0 to N-1) of frame k the framer delivers span sample k N/2 + bitrev_L(j),
windowed with the weight of position bitrev_L(j).

A frame is eligible if its first sample (k N/2) was written while
count_enable was high. count_enable rises once the matching LO
acknowledge for the span has been received and the clear pass has ended.
It falls when the span's last frame has been issued, before the next
request. A frame counts if its first sample is on the pins at least two
cycles after the first cycle in which ``lo_ack`` is high with the
matching ``lo_ack_span``, and at least 514 cycles after the block enters
phase 1.
Only eligible frames enter the FFT. The first SETTLE eligible frames of a
span are transformed and discarded, and the next 2\ :sup:`AVG` are
accumulated. The span then ends, the framer is disarmed and later samples
are ignored until it is armed again. A sample that would overwrite a
history word still needed sets ERROR.OVERRUN. This cannot happen at one
sample per two cycles (see History depth).

FFT
---

The input is x_br[j], j = 0 to N-1, already in bit-reversed order. Every
value is complex with 16-bit signed parts. Stage s = 1 to L works on groups
of m = 2\ :sup:`s` consecutive elements starting at g and pairs element
g + j with g + j + m/2 for j < m/2::

   u = a[g + j]
   v = a[g + j + m/2]
   t = v
   a[g + j]       = sat16(((u + t) + 1) >>> 1)
   a[g + j + m/2] = sat16(((u - t) + 1) >>> 1)

Real and imaginary parts are computed separately as exact integers. The
saturation matters only in one case: a twiddle product that saturated to
-32768 meeting +32767 gives +32768. In the
second stage of a radix-2\ :sup:`2` pair, t = (v.im, -v.re) for j >= m/4
(multiplication by -i, exact). Stages are paired from the top: (L-1, L),
(L-3, L-2) and so on. If L is odd, stage 1 stands alone as a plain radix-2
stage.

Before the first stage s1 of each pair whose group size m = 2\ :sup:`s1+1`
is at least 8, every element at position p of its group (p < m) is
multiplied by a twiddle::

   r  = p div (m/4)
   j0 = p mod (m/4)
   e  = j0 * [0, 2, 1, 3][r]
   W  = W_N^(e * N/m),   W_N^t = exp(-2 pi i t / N)

The exponents e N/m stay below 3N/4. At N = 256 the multipliers sit after
stages 2, 4 and 6, at N = 128 after stages 1, 3 and 5. The twiddle ROM is
generated by the same rule for the model and the RTL, in IEEE double with
Python's ``math.cos`` and ``math.sin``::

   wr[t] = floor( cos(2 pi t / N) * 32767 + 0.5)
   wi[t] = floor(-sin(2 pi t / N) * 32767 + 0.5)     t = 0 .. N-1

   yr = sat16((xr*wr - xi*wi + 16384) >>> 15)
   yi = sat16((xr*wi + xi*wr + 16384) >>> 15)

The output X[k] is a[k] after stage L, in natural order k = 0 to N-1.
Stage s has a feedback delay of 2\ :sup:`s-1`. The delays of the last two
stages (N/2 and N/4) are in ``u_delay_hi`` and ``u_delay_lo``, the shorter
ones in flops. The FFT runs every cycle while enabled. Its input and output
carry a valid flag and a frame tag (accumulate bit and span number).

Power and mapping
-----------------

With b bins per point (1 to 8) and the span's offset O::

   P[k]  = Xr[k]^2 + Xi[k]^2        (32-bit unsigned)
   s     = k XOR N/2                (shifted bin, DC at s = N/2)
   r     = (-N/2) mod b
   point = O + (s + r) div b

Bins whose point is above 2047 are dropped. Consecutive bins with the same
point are summed into S (up to 35 bits). The point's value is
fp32(S x 2\ :sup:`-AVG`), rounded to nearest even, and S = 0 gives +0.0.

The offset r starts a point at the DC bin. The output runs from DC up to
the top of the span, wraps to the bottom and ends just below DC. Every
point of a frame is therefore one contiguous run of bins. A point always
closes at the frame's last bin, so same-point combining never crosses a
frame boundary. This matters between spans. With one bin per point and an
offset one lower than the previous span's, the first point of a span
equals the last point of the span before it. Points at the two ends of a
span can hold fewer than b bins.

Trace accumulation
------------------

Trace point p is in bank p mod 4 (``u_trace0`` to ``u_trace3``) at word
p div 4. At sweep start a clear pass sets all 2,048 points to +0.0 in 512
cycles through port 0 of the four banks in parallel. Each accumulated frame
then adds its point values in the order frames and spans are processed::

   trace[p] = fp32_add(trace[p], value)     (IEEE binary32, round to nearest even)

Operands are never negative, NaN or infinite. Reads use port 1 and writes
port 0. A point read in cycle t is written in cycle t + 3 and read again
in cycle t + N at the earliest, which is N - 3 cycles after its write.
Simulation asserts it.

Segment mapper
--------------

Points p = 0 to 2047 are read in order, 3 cycles per point.

The FMA rounds to nearest even. Inputs with a biased exponent of 0 are
taken as zero. A result below the smallest normal is flushed to zero with
the sign of the exact result (+0 for an exact zero sum), and a result
whose rounded value is above the largest finite value becomes infinity.
An infinite accumulator stays infinite with its sign. Trace values and
weights never have a biased exponent of 255.

Channel c (c < NCH, NCH <= 5) has center C (11 bits), half-width H (11
bits) and step Z (16 bits, unsigned Q8.8). It covers points
max(0, C - H) to min(2047, C + H). The accumulator acc_c starts at +0.0,
and every covered point is added in ascending order with one rounding::

   d      = |p - C|
   idx    = min(127, (d * Z) >> 8)
   weight = COEFF[128 + idx]                   (FP32)
   acc_c  = RNE(trace[p] * weight + acc_c)

The dB value of an FP32 number v is a 16-bit signed number in 1/256 dB.
If v <= 0 or its biased exponent is 0, db(v) = -32768. If v is infinite,
db(v) = 32767. Otherwise, with e = biased exponent - 127 and f the 23-bit
fraction::

   i     = f[22:17]
   u     = f[16:0]
   T[n]  = floor(log2(1 + n/64) * 65536 + 0.5)      n = 0 .. 64
   l     = T[i] + (((T[i+1] - T[i]) * u) >> 17)
   L2    = e * 65536 + l
   db(v) = sat16((L2 * 197283 + 2^23) >>> 24)

The constant 197283 is floor(10 log10(2) x 65536 + 0.5).

Segment i (0 to 15) has an enable, a start S_i and an end E_i (11 bits,
inclusive), a level L_i (16-bit signed, 1/256 dB) and a slope G_i (24-bit
signed, 2\ :sup:`-16` dB per point). For a point p in an enabled segment::

   mask(p)   = L_i + (((p - S_i) * G_i) >>> 8)
   margin(p) = mask(p) - db(trace[p])

Both are exact integers. Enabled segments must satisfy S_i <= E_i and lie
in ascending order without overlap (E_i < S_j for enabled i < j). For each
enabled segment the mapper keeps the minimum margin and the first point
where it occurs, and stores worst = sat16(minimum).

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - Segment i, enabled
     - worst margin and its lowest point
   * - Segment i, disabled
     - margin 32767, point 0
   * - limit_fail
     - 1 if any enabled segment has worst < MARGIN (signed)
   * - P_c
     - acc_c (FP32)
   * - abs_c
     - db(P_c)
   * - rel_c
     - sat16(abs_c - abs_MAIN)
   * - Channels c >= NCH
     - P, abs and rel all 0 (all channels when NCH = 0)


Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper and macro
     - Contents
     - Port 0
     - Port 1
   * - ``u_history``
     - ``aclr_sram512``, sky130_sram_2kbyte_1rw1r_32x512_8
     - Samples, I in [31:16], Q in [15:0]
     - sample writes
     - frame reads
   * - ``u_delay_hi``
     - ``aclr_sram256``, sky130_sram_1kbyte_1rw1r_32x256_8
     - FFT delay N/2
     - writes
     - reads
   * - ``u_delay_lo``
     - ``aclr_sram256``, sky130_sram_1kbyte_1rw1r_32x256_8
     - FFT delay N/4
     - writes
     - reads
   * - ``u_coeff``
     - ``aclr_sram256``, sky130_sram_1kbyte_1rw1r_32x256_8
     - Window (words 0 to N/2-1), RRC weights (words 128 to 255, FP32)
     - register reads and writes
     - framer in phases 1 and 2, mapper in phase 3
   * - ``u_trace0`` to ``u_trace3``
     - ``aclr_sram512``, sky130_sram_2kbyte_1rw1r_32x512_8
     - Trace, FP32
     - accumulator writes, clear pass
     - accumulator reads, mapper, readout

All eight macros are instantiated in ``aclr_sem`` and reach the units
through ports. A macro samples its inputs at the rising edge of cycle t and
writes at the falling edge of t. Read data appear after the falling edge of
t and stay valid until just after the next rising edge, after which they
are unknown. A read is therefore requested in cycle t and its data are
captured by the rising edge that ends cycle t. A write in cycle t is
visible to a read in cycle t + 1 or later. No word is read and written in
one cycle, and read data are never used in any other cycle.

The read leaves little time for logic. The falling edge comes
13.333 / 2 = 6.667 ns into the cycle. The macros have a typical Liberty
model only, which gives 0.34 to 0.53 ns from the falling edge to the data.
Taking about 1 ns at the slow corner, 0.4 ns of setup uncertainty and about
0.2 ns for the capturing flop's setup, 6.667 - 1.0 - 0.4 - 0.2 leaves about
5 ns of logic after the data appear. These figures are estimates because
the slow-corner read delay is not characterized. The RTL plans for a read
delay of up to 3 ns, which still leaves about 3 ns, and registers read data
at once with at most a multiplexer (about 1.2 ns at ss) in front of the
register.

The data change just after the rising edge at the macro's clock pin, and
the model has no arc from that edge, so sign-off times hold from the
falling edge alone. A register that captures read data must therefore be
clocked before the macro. At ss and at ff with OCV, the latest arrival of
its clock may exceed the earliest arrival at the macro's clock pin by at
most t_OH - t_H - 0.05 ns, where t_OH is the macro's output hold after
the rising edge, t_H the register's library hold time at that corner and
0.05 ns the hold uncertainty. No characterized t_OH exists, since the
kit's model of the macro is typical only and has no rising-edge arc, so
t_OH = 0 is assumed. The limit also takes no credit for the delay from the
macro's pin to the register or for the clock path that both share. The
layout clocks each macro port after its capture registers (Clocking),
and the SRAM read hold check (``sram-hold-check``) times every path from
read data on the final layout against the limit.

In an SDF stage built on a macro the read sits inside the stage's feedback.
Its delay is made of memory words plus pipeline registers, so that no word
is read and written in one cycle.


Floorplan
=========

The outline is an L. Its north-east quarter is the notch that holds the
trigger and timestamp block. The first estimate is a bounding box of
2,900 x 2,800 um with the notch at x >= 1,450 um and y >= 1,400 um. The
north-west part of the L (the arm) is 1,450 um wide, and the south part
(the band) spans the full width below y = 1,400 um. The outline is set
from the measured areas at RTL freeze. No cell, wire or pin lies in the
notch, and the abstract describes the L shape.

::

   y (um)
   2800 +----------------------------+
        | ring stop, registers       |  north: ring pins
        | [ history ]    [ delay_lo ]|
   west | framer   FFT stages        |
   pins | [ coeff   ]    [ delay_hi ]|  notch: trigger and timestamp block
   1400 | clock entry        corner  +-----------------------------------+
        |                          [ trace2, MX ]   [ trace3, MX ]      |
        | mapper, sequencer    power    accumulator channel            |
        |                          [ trace0 ]       [ trace1 ]          |
        | readout                                                      |
    233 | . . . . . . . . revision B edge (estimate) . . . . . . . . . |
      0 +--------------------------------------------------------------+
        0                   south: readout pins                    2900

The macros are placed along the data flow.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Reason
   * - ``u_history``
     - Arm, north-west
     - The framer writes every sample into it right after the ``iq`` pin
       registers on the west edge.
   * - ``u_coeff``
     - Arm, south-west, next to the band
     - The framer reads the window during spans, and the mapper in the
       band below reads the RRC weights in phase 3.
   * - ``u_delay_lo``, ``u_delay_hi``
     - Arm, east side, ``u_delay_hi`` nearer the inner corner
     - They hold the last two FFT stages, whose output leaves the arm past
       the inner corner.
   * - ``u_trace0`` to ``u_trace3``
     - Band, two rows of two under the notch
     - The power unit and the accumulator sit in the channel between the
       rows, and the mapper and readout reach the trace read port from the
       west.

The ring stop and the registers lie along the north edge at the ring pins.
The sequencer and the mapper lie in the west part of the band, near the LO
pins, and the readout near the south edge. The FFT stages fill the channels
between the arm's macros.

Every face of these macros carries pins. Port 0's data and write mask are
on the bottom face, with its control and most address bits on the left.
Port 1's read data and clock are on the top face, and its address bits and
select are split over the right, bottom and top faces. Every macro
therefore keeps a routing channel on all four faces, none is placed flush
with the core edge, and macros stand at least 60 um apart.

The trace group's box follows from the floorplan. The lower row's bottom
lies at or above y = 330 um (see Revision B), and the upper row's top at or
below y = 1,250 um, 150 um under the inner corner. The 920 um between them
hold two banks of 416.54 um and leave about 87 um between the rows for the
accumulator channel. Under the notch alone, two banks of 683.1 um and the
60 um between them would leave 1,450 - 1,366.2 - 60 = 24 um for both side
channels, so the banks may extend west of the notch's edge at x = 1,450 um.

The upper row of trace banks is mirrored about the x axis (MX), so the
read-data faces of all four banks meet in the accumulator channel. The
write data, which have a whole cycle, take the longer way round. Each
read-data pin drives at most 27.6 fF and is buffered within about 100 um.

A macro-free zone of at least 150 um is kept around the inner corner at
(1,450, 1,400) um, because the FFT output, the flags and the clock trunk
all pass there.

In revision A no macro lies below y = 330 um and no west or east pin below
y = 350 um, so that revision B can remove the south strip without moving
them (see Revision B).

Pins per edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``clk``, ``rst_n``, ``iq_valid``, ``iq_i[15:0]``, ``iq_q[15:0]``,
       ``iq_span_start``, ``lo_req``, ``lo_span[3:0]``, ``lo_ack``,
       ``lo_ack_span[3:0]``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 80
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_first``,
       ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_first``,
       ``ring_out_data[15:0]``
     - 38
   * - Notch
     - ``flag_done``, ``flag_limit_fail``
     - 2
   * - South
     - ``rd_valid``, ``rd_data[31:0]``, ``rd_index[10:0]``, ``rd_ready``
     - 45
   * - East
     - none
     - 0
   * - Total
     -
     - 165

The west edge counts 2 + 34 + 10 + 34 = 80 pins (clock and reset, samples,
LO handshake, scan). The iq pins lie on the arm's part of the west edge
near the framer, the clock and reset near y = 1,400 um, and the LO and
scan pins on the band's part. With no pin below 350 um the west edge has
2,450 um for 80 pins, about 31 um per pin. The north edge of the arm holds
38 pins in 1,450 um and the south edge 45 pins in 2,900 um, so no edge is
crowded. The flags leave on the notch edges near the inner corner.


Spare groups
------------

From release 1.3 the layout carries spare groups, so that a logic fix made
after the base layers are frozen changes only metal and vias. Each group
holds twelve cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - What a fix uses it for
   * - ``inv_2``, ``inv_4``
     - inverting a signal or an enable; the larger one drives a long route
   * - ``buf_4``
     - buffering a rerouted net, or splitting a load
   * - ``nand2_2``, ``nor2_2``
     - gating a signal or a clock-gate enable with a new condition
   * - ``a21oi_2``, ``o21ai_2``
     - adding a term to a set or clear condition in one stage
   * - ``mux2_2``
     - selecting between an old and a new source
   * - ``xor2_2``
     - a polarity fix under control of a signal, or one bit of a compare
   * - ``dfxtp_1``
     - a register without reset, such as a retimed or delayed signal
   * - ``dfrtp_1``
     - a state bit that must clear at reset
   * - ``conb_1``
     - the group's own tie cell

The mix follows the fixes that this block has needed. Both ring stop ECOs
added registers with and without reset, decoders, enables and selects
(32 cells with 19 registers in release 1.1, 35 cells with 7 registers in
release 1.2), so a fix of that size draws on two or three neighbouring
groups. The gates have drive strength 2, because the wires of a fix run
to a group and back and can be a few hundred um long. The flops have drive
strength 1, like most of the block's own registers. A group takes 99 sites
(123.9 um\ :sup:`2`).

Every input is tied to the group's ``conb_1``. The inputs of the NAND,
NOR, AOI and OAI gates go to its high output and all others to its low
output, so neither output drives more than 13 pins. Both flops have their
clock pin tied low, so they take no clock from the tree, join no scan
chain and never switch. The flop with reset is held in reset, which keeps
its output at a known 0 in simulation. Outputs stay open. The cells and
the tie nets are marked dont_touch in the database.

The count is set by distance rather than by area. 1% of the placed
standard cells (49,414 in revision A, 50,652 in revision B) is about 41
groups, which leave logic cells up to about 310 um from a group. The goal
is a group within about 250 um of every logic cell, measured as the
Manhattan distance from the cell's centre to the group's centre. The
groups are placed by the logic:

#. One group each at the logic cell nearest the centroid of the ring stop
   (``u_ring``) and the register unit (``u_regs``), which every release so
   far has changed, and of the sequencer (``u_seq``), the accumulator
   (``u_accum``) and the mapper (``u_mapper``), whose control is the
   likeliest to need a fix.
#. Further groups, each at the place that brings the most of the logic
   left over within 235 um, which leaves 15 um for legalization. A place
   must have at least 150 free sites (fill or decap only) within 20 um and
   three rows of it.
#. Groups that the others make redundant are dropped.

On the release 1.2 layouts this gives 62 groups in revision A and 64 in
revision B (744 and 768 cells, 1.5% of the placed cells and 1.3% of the
cell area). No group stands on a macro or in the notch. The groups are
placed in free sites, where fill and decap give way, and every other cell
keeps its place.

Power grid
==========

Signals are routed on met1 to met4. The SRAMs' supply rings are met4
stripes and met3 bars inside an obstruction frame that closes every layer
up to met4, so they can be reached only from met5. The grid has three
layers:

- met1 rails along the standard-cell rows,
- met4 straps running north-south in the channels between the macros,
- met5 straps running east-west in the chip's own pattern, 3.1 um wide at
  a 180 um pitch for each net (``vccd1`` and ``vssd1``).

The met5 straps join the SRAM stripes and the met4 straps, and they are
the block's supply pins. They are the chip's met5 grid over the block,
drawn at its pitch and offsets, and the chip continues them. Nothing else
in the block uses met5. The IR-drop analysis feeds each met5 strap at its
two ends on the outline, assumes 5 mW for each SRAM and holds each rail to
3%.


Clocking
========

``clk`` enters at the west edge near y = 1,400 um. Every clock gate is
split in the layout into copies of about 32 registers each, and the
ungated registers are grouped the same way behind a buffer. The tree
builder makes the leaves below each of these cluster drivers, with at
most 0.22 ns of slew at the registers at ss, because sign-off allows
150 ps at tt. The cluster drivers hang on a placed distribution of
``clkinv_16`` inverters: ten drivers to an inverter at the first level,
four at the levels above, then one centre inverter, which a trunk joins
to the pin. Every register is therefore the same number of stages from
the pin, and pads of four delays, from 0.16 to 0.55 ns at ss, balance the
branches.

Inverters drive the long wires of the distribution in about half the time
of a buffer of the same size. At ss one such stage still costs about
0.5 ns over 1,000 um and a clock gate about 0.5 ns, so the depth from the
west pin sets the insertion delay. The plan's targets at the slow corner
are 250 ps of skew and 2.5 ns of insertion delay. The tree reaches about
3.8 ns and 270 ps (run c02), so both stay open. The SRAM clock pins
hang on buffers beside them, fed from the first distribution level. A
port without read data is balanced to the registers. A port with read
data gets pads until its early arrival at ss comes 0.22 ns after the
latest late arrival among its capture registers (Memories). The pads are
then trimmed to other buffer and delay cells, which bring the port to
within 0.03 ns short of that goal and 0.01 ns past it in both revisions
(run s18). ``ring_clk`` enters at the north edge and
drives only the ring stop and the ring side of the crossing FIFOs; the
tree builder makes its tree.


Sizes and budgets
=================

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - L area
     - 6.09 mm\ :sup:`2`
     - 2.900 x 2.800 - 1.450 x 1.400 mm\ :sup:`2` (first estimate)
   * - Macro area
     - 1.99 mm\ :sup:`2`
     - 5 x 683.1 x 416.54 um\ :sup:`2` + 3 x 479.78 x 397.5 um\ :sup:`2`
       = 1.423 + 0.572
   * - Cell area
     - 0.55 mm\ :sup:`2`
     - estimate, from the cell counts under Size
   * - Utilization, revision A
     - 42% (41.8%)
     - (1.99 + 0.55) / 6.09
   * - Free area, revision A
     - 3.55 mm\ :sup:`2`
     - 6.09 - 2.54

Revision B
----------

Revision B moves the south edge north and keeps the same netlist and
targets. It must reach about 47% utilization over the L:

- the L shrinks to 2.54 / 0.47 = 5.41 mm\ :sup:`2`,
- the strip is 6.09 - 5.41 = 0.675 mm\ :sup:`2`,
- over the full width of 2,900 um that is a strip 233 um high.

The strip is more than a tenth of the free area. Because the macro and
cell areas stay the same, every square millimetre taken from the outline
is free area, and 0.675 mm\ :sup:`2` is 19% of the 3.55 mm\ :sup:`2`
free. A tenth of the free area alone would be a 122 um strip and give
only 44.4%. Revision B takes the larger strip, which meets 47% and cedes
at least a tenth. Revision B is built to this reading as a stated
assumption, which *aclr_sem integration* gives to the chip team. The
strip's height is set again from the measured areas at RTL freeze (229 um,
see Outline at RTL freeze), so 233 um is only the first estimate.

Revision B keeps revision A's coordinates, and only its lower edge moves.
The cells are placed again, but the macros and the side pins must stay
where they are, which sets two rules for revision A:

- No macro lies below y = 330 um. That keeps a 60 um channel below every
  macro over a strip of up to 270 um, which is the strip that 47% needs if
  the cell area comes in at 0.50 mm\ :sup:`2` instead of the estimated
  0.55 mm\ :sup:`2` (smaller cells mean a taller strip).
- No west or east pin lies below y = 350 um, about 120 um above the
  estimated new corner, so the kept edges need no pin moved and every pin
  keeps room for its route into the core.

South pins keep their x positions, and so their order, on the new edge.

Outline at RTL freeze
---------------------

The RTL is frozen at commit 1ce606c. The outline is derived from the areas
measured in run p01 (commit 2d78f32, whose RTL differs from the frozen one
only in the index of the ring stop's bypass FIFO and the declaration of the segment enables):

.. list-table::
   :header-rows: 1

   * - Area
     - um\ :sup:`2`
     - Source
   * - Standard cells, every flop counted as its scan flop
     - 533,520
     - synthesized netlist, N = 256
   * - Tap cells
     - 65,764
     - 52,561 taps of 1.2512 um\ :sup:`2` on the 2,900 x 2,800 um core,
       in proportion to the core's area on other outlines
   * - Macros
     - 1,994,830
     - five 512 x 32 and three 256 x 32 SRAMs

Utilization counts cells, taps and macros over the L-shaped core, which
lies 10 um inside the die. With the notch a quarter of the bounding box
and the bounding box's aspect kept at 2,800 / 2,900, 42% needs a core of
6.18 mm\ :sup:`2`. Rounded to whole tens of micrometres this gives:

.. list-table::
   :header-rows: 1

   * - Outline
     - Revision A
     - Revision B
   * - Bounding box
     - 2,940 x 2,840 um
     - 2,940 x 2,611 um, from y = 229 um to 2,840 um
   * - Notch
     - x >= 1,470 um, y >= 1,420 um
     - unchanged
   * - Core area of the L
     - 6.176 mm\ :sup:`2`
     - 5.508 mm\ :sup:`2`
   * - Utilization with taps
     - 42.0%
     - 47.0%

Revision B's strip follows from the same areas: the taps in the strip
leave with its rows, so 47% needs an L core of 5.508 mm\ :sup:`2`, and
the 0.668 mm\ :sup:`2` removed over the core's width of 2,920 um is a
strip of 229 um. The first placement (run p01) used the planning outline
of 2,900 x 2,800 um, which gives 43.2% with taps and 42.1% without them.
A tenth of the free area would be a strip of 123 um (44.6%).

Timing and rate budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Logic per ``clk`` stage
     - about 10.5 ns at ss, after clock-to-output, setup, uncertainty,
       OCV and the scan multiplexer (a full adder or mux4 takes about
       1.2 ns at ss, a 16 x 16 multiplier two pipeline stages)
   * - Logic after an SRAM read
     - about 5 ns (see Memories)
   * - Ports
     - a register at every functional input, no logic in front, except
       ``rd_ready`` and ``ring_in_*`` (see *aclr_sem interface*)
   * - Last FFT bin to last trace write
     - 10 cycles, 8 used
   * - Mapper
     - 3 cycles per point, 6,144 cycles per pass
   * - Throughput
     - one N-bin frame every N cycles (1 cycle per bin), sustained
   * - History
     - 1.5 N words nominal, 2N - 1 worst case, 512 available
   * - Clock tree
     - 250 ps skew, 2.5 ns insertion delay at ss
   * - IR drop
     - 3% per rail
   * - Power (estimate)
     - about 65 mW, of which 40 mW for the eight SRAMs at 5 mW each

The testbench measures the rates from the PERF registers: cycles per bin
(PERF_BIN_CYCLES / PERF_BINS, at most 1.0), the drain latency
(PERF_DRAIN_MAX, at most 10) and the mapper rate (PERF_MAPPER_CYCLES /
2048, at most 3.0).


Size
====

``FFT_POINTS`` (N) is set to the value, 128 or 256, whose synthesized
netlist comes nearest to 40,000 cells. Both sizes were synthesized from the
same RTL at commit 2767e62 (slow corner ss_100C_1v60, plain flops before
scan replacement, every unit kept as a module of its own). N = 256 gives
40,876 cells and N = 128 gives 38,529, so N is 256. The RTL and the
testbench work at both sizes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - N = 256
     - N = 128
     - Flops (N = 256)
   * - Framer
     - 3,500
     - 1,881
     - 1,860
     - 289
   * - FFT
     - 17,500
     - 16,091
     - 13,716
     - 3,315
   * - Power
     - 2,500
     - 2,291
     - 2,242
     - 350
   * - Accumulator
     - 3,000
     - 1,191
     - 1,176
     - 288
   * - Segment mapper
     - 9,000
     - 10,516
     - 10,527
     - 1,819
   * - Sequencer
     - 800
     - 303
     - 307
     - 72
   * - Readout
     - 700
     - 493
     - 509
     - 260
   * - Registers
     - 4,500
     - 6,830
     - 6,945
     - 2,547
   * - Ring stop
     - 500
     - 1,188
     - 1,162
     - 591
   * - Top, reset synchronizers and memory wrappers
     -
     - 92
     - 85
     - 4
   * - Total
     - 42,000
     - 40,876
     - 38,529
     - 9,535

The registers are larger than planned because every configuration flop has
an asynchronous reset and a load multiplexer behind its group's clock gate.
The ring stop is larger because of its crossing FIFOs and the table of
unanswered reads. The table was measured before the response FIFO grew to
eight entries and the bypass FIFO shrank to two. Synthesized again with
them at commit 2d78f32, the ring stop has 1,392 cells (714 flops), and the
block has 41,180 cells at N = 256 and 38,637 at N = 128, so N stays 256.

The ceiling is 80,000 cells. Figures in this document that rest on the
typical-only SRAM models are estimates.


The 83.3 MHz grade
==================

The chip's faster product runs ``clk`` at 83.3 MHz (12.0 ns), at the same
slow corner (ss_100C_1v60, 5% OCV, 400 ps setup and 50 ps hold
uncertainty). The block then takes complex samples at 41.7 MS/s, one every
two cycles. Everything else stays: ``ring_clk`` and scan shift at 25 MHz,
the port budgets in ns, the 3% static IR drop with 5 mW for each SRAM,
met1 to met4 for signals, the throughput, mapper and latency goals in
cycles, and the function of release 1.3 (release 1.0's RTL with the
patches of releases 1.1 and 1.2). The grade is release 2.0. It drops into
the chip where release 1.3 sits: each revision keeps the outline, every
signal pin (name, layer and rectangle), the pin order and the met5 straps
of its release 1.3 layout.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.3
     - Grade
     - Why
   * - ``clk``
     - 13.333 ns
     - 12.0 ns
     - the product's clock
   * - Reset bound in func
     - 12.9 ns
     - 11.6 ns
     - one period less the setup uncertainty
   * - SRAM falling edge
     - 6.667 ns
     - 6.0 ns
     - half the period
   * - Synthesis
     - flip-flops with an enable pin where the RTL loads under an enable
     - no flip-flop with an enable pin: a multiplexer before a plain one
     - the scan twin of the enable flip-flop, ``sedfxtp_1``, has a setup
       time of 0.92 to 0.98 ns at ss, against 0.43 ns for ``sdfxtp_1``,
       and the SRAM reads cannot spare the difference
   * - Layout constraints
     - the sign-off constraints
     - the sign-off constraints with every SRAM read arc assigned 3 ns
       (constraints/aclr_sem_83mhz.layout.sdc), and setup repaired to
       +0.3 ns
     - the typical-only SRAM model hides the read allowance (Memories)
       from the timer
   * - Floorplan, power grid, pins
     - revision A sized from its cell area
     - taken from release 1.3's layout of the same revision, and each
       stage fails on a difference
     - the grade must drop in where release 1.3 sits
   * - Global placement of revision B
     - timing-driven
     - timing- and routing-driven
     - the accumulator's channel between the trace rows overflowed global
       routing by 58 in revision B
   * - Spare groups
     - added by ECO (release 1.3)
     - planned on the detailed placement to cover every 10 um of the
       rows, not only the logic placed so far, at 225 um, and placed before
       the clock tree; their flops are kept only after the tree and its
       repair
     - the same contents and 250 um goal as release 1.3; the tree and the
       repairs add cells after the groups are placed, anywhere on the
       rows, and planned over the logic alone some ended up to 369 um from
       a group
   * - RTL
     - release 1.2's
     - release 1.2's, unchanged
     - no report showed a path that synthesis and layout could not close

Budgets at 12.0 ns
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Logic per ``clk`` stage
     - about 9.2 ns at ss, after clock-to-output, setup, uncertainty, OCV
       and the scan multiplexer
   * - Logic and wire after an SRAM read
     - 6.0 ns less the 3 ns read allowance, 0.4 ns uncertainty, the
       capturing flip-flop's setup (0.43 ns) and the 0.3 ns margin: about
       1.9 ns
   * - Samples in (``iq_*``), flags out
     - 5.3 ns outside, 6.7 ns inside
   * - LO handshake (``lo_*``)
     - 6.7 ns outside, 5.3 ns inside
   * - Trace readout (``rd_*``)
     - 6.0 ns outside, 6.0 ns inside
   * - Register ring (``ring_*``, ``ring_clk``)
     - 18 ns outside, 22 ns inside
   * - Crossings between the clocks
     - 10.0 ns, under one ``clk`` period less its uncertainty (11.6 ns)
   * - Last FFT bin to last trace write
     - 10 cycles (120 ns), 8 used (96 ns)
   * - Mapper, throughput
     - 3 cycles per point; one N-bin frame every N cycles
   * - Clock tree
     - the plan's 250 ps skew and 2.5 ns insertion delay at ss

Plan by class
-------------

Run f01 timed release 1.3's routed layouts at 12.0 ns: A missed by
0.42 ns and B by 0.78 ns, in the FFT butterflies and twiddle multipliers,
the mapper with its FMA, the framer's window products and the power unit;
the accumulator's forwarding loop kept +0.76 and +0.54 ns, the ports more
than 1.7 ns, the crossings more than 5 ns. Every path from an SRAM's read
data met the typical model's timing, but 111 (A) and 137 (B) of 304 missed
the 3 ns read allowance with its margin. Each class was decided as
follows (runs f01 and f02):

- Synthesis. The grade is synthesized from its RTL with ``clk`` at 12.0 ns
  and no enable flip-flop. The arithmetic classes (butterflies, twiddle
  multipliers, FMA, window products, power) closed in the first layout
  with more than 0.4 ns in hand, so the adders were not rebuilt otherwise.
- Placement and floorplan. The floorplan is release 1.3's. The layout
  constraints give every SRAM read arc its 3 ns allowance, so that
  placement and repair shorten the read paths: their inverter chains on
  the long wires from the macros fell from 0.82 to 0.20 ns. Revision B
  places for routing too.
- Clock tree. The tree is the releases' (Clocking): gate copies and
  clusters on a placed inverter distribution, every branch balanced to the
  latest. The SRAM clock pins stay balanced with the registers: clocking
  them earlier would give the reads time, but a macro's read data stay
  valid only until just after its next rising edge, so a register clocked
  after the macro could take the next word. The plan's 2.5 ns and 250 ps are
  missed as in the releases (3.87 ns and 272 ps in A at ss), for the same
  reasons; budgets count from the mean arrival at the registers.
- RTL. Not changed: after the changes above every class closed with the
  releases' margins.

Release 2.2
-----------

Release 2.2 is a new layout of both revisions by the grade's flow, for
the specification's 75 MHz. Four things differ from release 2.0:

- RTL. Release 1.2's with the FMA's infinite-addend path
  (grade/rtl.patch), so that an overflowed channel accumulator stays
  infinite (Segment mapper).
- Clock tree. Each SRAM port with read data is clocked after the
  registers that capture them (Memories, Clocking), and the tree builder
  aims at 0.20 ns of slew at the registers at ss. The read paths then
  keep the read allowance at 13.333 ns but not at 12.0 ns, so the
  83.3 MHz grade stays release 2.0.
- Layout constraints. The releases' constraints with ``clk`` at
  13.333 ns and every SRAM read arc assigned 3 ns
  (constraints/aclr_sem.layout.sdc). Synthesis keeps 12.0 ns.
- Global routing. Revision A's overflow on met2 near the twiddle ROMs of
  FFT stage 5 is counted against the adjusted capacity, with free tracks
  left (GRT-9010), so up to 40 such tracks go on to detailed routing.
