======================================================
f01: the 83.3 MHz grade's gap on release 1.3's layouts
======================================================

Before any change for the grade, each revision's release 1.3 routed layout
(run r05's build, DEF A ff397f73…, B ef94da3b…) was timed with ``clk`` at
12.0 ns. ``make grade-gap`` (commit b9f817b) runs
scripts/sram_read_timing.tcl on each final database with the flow's
extracted wires of the slow corner (OpenRCX with the kit's maximum
calibre rules), ss_100C_1v60 loaded alone, in func with the grade's
constraints (constraints/aclr_sem_83mhz.func.sdc: the releases' port
budgets in ns, 5% OCV, 0.4 ns setup uncertainty). It lists every endpoint
among the 20,000 worst of each path group by unit and by class of path,
and every path from an SRAM's read data with the read delay as timed.

Gap by class
============

Slack in ns of the worst endpoint in each class; in brackets the number of
endpoints under the releases' goal of +0.3 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Revision A
     - Revision B
   * - FFT butterflies and delay lines (into ``u_fft``)
     - -0.423 (63)
     - -0.717 (118)
   * - FFT twiddle multipliers
     - -0.361 (177)
     - -0.752 (174)
   * - Segment mapper, its FMA apart
     - -0.218 (34)
     - -0.616 (51)
   * - The mapper's FMA (``u_mapper.u_fma``)
     - -0.182 (36)
     - -0.629 (41)
   * - Framer window products
     - -0.166 (16)
     - -0.696 (27)
   * - Power unit
     - -0.110 (10)
     - -0.778 (24)
   * - Register unit, mapper into register unit
     - -0.019 (48), -0.154 (15)
     - -0.309 (73), +0.058 (1)
   * - Accumulator, its forwarding loop
     - +0.762
     - +0.543
   * - Into the SRAMs (address, data, mask)
     - +1.597
     - +3.923
   * - From the SRAMs' read data, as the typical model times the read
     - +1.940
     - +2.148
   * - Ports
     - +2.008
     - +1.751
   * - Crossings between ``clk`` and ``ring_clk``
     - +5.067
     - +6.416

The whole design misses by 0.42 ns in A (TNS -10.0 ns) and 0.78 ns in B
(TNS -90.3 ns); with the goal of +0.3 ns the gap is 0.72 and 1.08 ns. B's
larger gap comes from its denser placement (47% against 42%). The worst
placed paths at 75 MHz were the butterflies' adders, and they are the worst
class here too. Ports and crossings keep more than 1.7 ns.

SRAM reads and the read allowance
=================================

The SRAMs' timing model is typical only and times a read at 0.34 to
0.53 ns from the falling edge, which now comes at 6.0 ns. The
specification plans for a read delay of up to 3 ns at ss. A path from an
SRAM's read data meets that allowance with the releases' margin if its
slack is at least 3.0 ns less the read delay as timed on it (with the
SDC's 10% derate on the macros), plus 0.3 ns.
scripts/sram_read_check.py judges this on the table of
scripts/sram_read_timing.tcl.

- At 12.0 ns on release 1.3's layouts: 111 of 304 paths short in A (by up
  to 0.94 ns) and 137 of 304 in B. The worst in A run from ``u_trace3``
  and ``u_trace1`` into ``u_accum.bank_data``, from ``u_coeff`` into
  ``u_mapper.weight``, ``u_framer.weight`` and ``u_regs.reply_data``, and
  from ``u_history`` into ``u_framer``.
- At release 1.3's own 13.333 ns (``make grade-sram-read-1.3``): 8 of 304
  paths short in A by up to 0.270 ns (``u_coeff`` into
  ``u_mapper.weight``, ``u_trace3`` into ``u_accum.bank_data``), and 7 in
  B by up to 0.996 ns (``u_coeff`` port 0 into ``u_regs.reply_data``).
  Sign-off passes these paths, since it times the typical model; the
  check shows that release 1.3's layouts do not keep the specification's
  read allowance with margin on these paths (the earlier releases'
  layouts were not checked). This is listed as open in the README and the
  release notes; the releases stay as they are.

The worst read path of A at 12.0 ns: the read delay 0.456 ns, two
inverters that the router's repair put on the long wire from the macro's
pin (0.82 ns), the bank multiplexer as ``a22o_1`` and ``a221o_1``
(1.10 ns) and the setup time of ``sedfxtp_1``, the scan twin of the
flip-flop with an enable pin, of 0.92 to 0.98 ns at ss. A scan flip-flop
without an enable pin, ``sdfxtp_1``, sets up in 0.43 ns. The timer does not
see the allowance, so placement and repair had no reason to shorten these
paths.

Numbers that follow from the period
===================================

Each number of the constraints, documents and own checks that follows
from the 13.333 ns period, and what the grade uses:

.. list-table::
   :header-rows: 1

   * - Number
     - Releases
     - Grade
     - Reason
   * - ``clk`` period (func SDC, design.json)
     - 13.333 ns
     - 12.0 ns
     - the grade's clock; design.json sets the sign-off bench's and the
       power's period
   * - Reset bound, func (``set_max_delay`` from ``rst_n``, ``ring_rst_n``)
     - 12.9 ns
     - 11.6 ns
     - one ``clk`` period less the 0.4 ns setup uncertainty
   * - Crossing bounds, both directions, func and shift
     - 10.0 ns
     - 10.0 ns
     - still under one ``clk`` period less its uncertainty (11.6 ns), so a
       synchronized Gray pointer's bits arrive together
   * - Shift mode: periods 40 ns, port budgets 16 ns, reset bound 39.6 ns
     - as listed
     - unchanged
     - scan shift stays at 25 MHz
   * - Port budgets (5.3, 6.7, 6.0, 5.3, 18, 5.3 ns)
     - as listed
     - unchanged
     - the neighbours' delays do not shrink with the clock
   * - Half-cycle SRAM read: falling edge
     - 6.667 ns
     - 6.0 ns
     - half the period; no multicycle or half-cycle exception stands in
       either SDC, the model's falling-edge arcs time the read
   * - Logic after a read at the 3 ns allowance, with 0.4 ns uncertainty,
       the flip-flop's setup and 0.3 ns margin
     - about 2.5 ns with a 0.43 ns setup, 2.0 ns with 0.95 ns
     - about 1.9 ns with a 0.43 ns setup, 1.4 ns with 0.95 ns
     - the specification's read budget, now checked by
       scripts/sram_read_check.py
   * - Bench period (+period_ns)
     - 13.333 ns (tb/run_bench.sh, locked)
     - 12.0 ns (grade/run_bench.sh)
     - the locked bench script stays; the grade's command stands beside it
   * - Four-state check (scripts/xcheck_tb.sv, half period 6.6665 ns)
     - as listed
     - unchanged
     - a simulation without delays: the period changes no value
   * - Scan shift simulation
     - 40 ns
     - unchanged
     - shift at 25 MHz
   * - Views: SDCs, timing models
     - from the releases' SDCs
     - from the grade's SDCs (mk/views.mk takes the grade's constraints)
     - the models carry the period of the SDC they are written from
