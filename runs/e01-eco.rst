================================================
e01: slew and hold between the flow and sign-off
================================================

Run s04 failed sign-off on one slew pin and passed fast-corner hold by
only 3 ps, while the flow's own final timing showed neither. This record
compares the two on the layout of s04 (commit b04bb13) and on the layout
of commit 2f08c3f, the first with the ECO stages (the layout of run s05).

Slew
====

Sign-off read 1.131 ns on ``u_delay_hi.u_macro/addr0[1]``, driven by a
``clkbuf_1`` repair buffer (``rebuffer6440``). The same layout, timed in
OpenSTA on the flow's own extraction and on sign-off's::

   flow extraction:     wire 0.030 pF, total 0.037 pF, slew 0.927 ns
   sign-off extraction: wire 0.039 pF, total 0.046 pF, slew 1.131 ns

Both read the kit's maximum rules, but the layout tool's extractor and
the one that sign-off runs differ. Over the 19,924 nets above 5 fF of the
s05 layout, sign-off's wire capacitance is 0.884 times the flow's on the
median net (0.800 at the 10th percentile, 0.996 at the 90th), but up to
1.38 times on a few: 30 nets lie above 1.2 and 271 above 1.1. The nets
into the SRAMs' address pins are among those, and their drivers are small
repair buffers, so the flow's 10% slew margin did not cover them.

Fix: the stage ``13_eco_slew`` extracts the routed layout at the slow
corner alone and runs ``repair_design`` on slew and load before and after
its setup repair, then reroutes the changed nets, and it stops the flow if
a limit is still broken at its own reading. The margin is 20% from commit
9b9f506. At commit 2f08c3f it was 15% with one repair. A margin of 30%
strung two dozen repair buffers along long SRAM address nets (one path
from ``u_power.pt_valid`` to ``u_trace1.u_macro/addr1[4]`` arrived at
20.1 ns) and left setup at -3.928 ns; with 30% and one repair, setup
repair then rebuilt logic in ``u_fft.g_stage[5]``'s twiddle ROM into an
``o21ai_1`` that drove 1.079 ns of slew (1.056 ns at sign-off).

Hold
====

Sign-off's worst hold path at ff_n40C_1v95 ran from ``iq_valid`` into
``u_framer.pin_valid``. Its input budget refers to the register whose
clock arrival lies nearest the mean (``at_mean_arrival`` in the SDC).
Sign-off times each corner in a session of its own and picked
``u_regs.seg_end[15][3]`` (1.853 ns at ff). The flow's final stage loaded
both corners, so the reference was picked over both, and it timed the
fast corner on the slow corner's maximum-capacitance wires. A fast-only
session on sign-off's parasitics picked ``u_framer.pin_i[12]`` (1.917 ns)
and read 0.067 ns, where sign-off read 0.003 ns. With 520 ps of clock
skew at ss (203 ps at ff), the choice of reference moved port budgets by
tens of picoseconds.

Fix: the stage ``12_eco_hold`` opens the routed layout with the fast
corner alone, extracts it with the minimum rules and the kit's via
resistances, reads the constraints after the parasitics (as sign-off
does), and repairs hold to 0.1 ns with ``scan_en`` free. The final stage
now extracts each corner with its own rules. The new clock tree (run c02)
cut the skew at ff to 148 ps.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - s04 (b04bb13)
     - 2f08c3f, flow
     - 2f08c3f, sign-off
     - 9b9f506, flow
     - 9b9f506, sign-off
   * - Worst slew at ss
     - 1.131 ns (limit 1 ns)
     - under the limit with 15% margin
     - all pins pass
     - under the limit with 20% margin
     - all pins pass
   * - Hold at ff_n40C_1v95
     - +0.003 ns (flow: +0.098)
     - +0.092 before the ECO, +0.109 after
     - +0.101 ns
     - +0.094 before the ECO, +0.103 after
     - +0.099 ns
   * - Setup in func at ss
     - +0.635 ns
     - +0.412 ns
     - +0.685 ns
     - +0.910 ns
     - +1.074 ns

The sign-off figures are from ``signoff run signoff/aclr_sem.toml --only
slack,electrical`` (and ``clocks`` at 9b9f506) on the layouts built in the
main checkout, which the whole runs s05 and s06 rebuilt from clean
checkouts. At 9b9f506 the ECO stages changed 145 nets for hold and 1,187
for slew, load and setup, all routed with no router or antenna violation.
