==========================================
l01: clock latency of the timing models
==========================================

The integration notes gave the chip team the clock report's latency
(revision A, ``clk`` at ss: 3.53 to 3.80 ns) and told it to use the
timing models' latency, but the ss model of the same layout carries
3.244 to 3.476 ns. This record takes the two apart on release 1.0's
layouts of both revisions (the layouts of runs s06 and s07, rebuilt from
commit 52c7d69).

What each figure is
===================

The clock report (``make clock-report``) gives the late arrival of the
rising edge at every flop's clock pin (9,236 in revision A), with the 5%
late derate of the constraints, the ``buf_4`` that they put in front of
the clock port, and parasitics from the layout tool's reading of the DEF,
which sign-off uses too. SRAM and clock-gate pins are left out.

The timing model (``make views``) gives ``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pin: the earliest and latest nominal
latency over the flops and the 16 SRAM clock pins, with no derate, from a
constraint file without driving cells, on the extraction that the views
are written with. Regenerated, the models are byte-identical to the
hand-off copies.

The difference, step by step
============================

Each step removes one part, earliest and latest register, in ps:

.. list-table::
   :header-rows: 1

   * - Revision, corner, clock
     - Clock report (ns)
     - Derate
     - Port driver
     - Extraction
     - SRAM pins
     - Model (ns)
   * - A, ss, ``clk``
     - 3.525 to 3.799
     - -168 / -181
     - -74 / -74
     - -38 / -81
     - 0 / +14
     - 3.244 to 3.476
   * - A, ss, ``ring_clk``
     - 2.320 to 2.337
     - -110 / -111
     - -220 / -220
     - -33 / -24
     - 0
     - 1.956 to 1.981
   * - A, ff, ``clk``
     - 1.319 to 1.446
     - -63 / -69
     - -26 / -26
     - -26 / -42
     - 0
     - 1.204 to 1.309
   * - A, ff, ``ring_clk``
     - 0.850 to 0.883
     - -40 / -42
     - -76 / -76
     - -20 / -16
     - 0
     - 0.713 to 0.749
   * - B, ss, ``clk``
     - 3.269 to 3.519
     - -156 / -168
     - -71 / -71
     - -57 / -64
     - 0
     - 2.986 to 3.215
   * - B, ss, ``ring_clk``
     - 2.294 to 2.324
     - -109 / -111
     - -198 / -198
     - -56 / -41
     - 0
     - 1.931 to 1.974
   * - B, ff, ``clk``
     - 1.229 to 1.328
     - -59 / -63
     - -25 / -25
     - -28 / -37
     - 0 / +8
     - 1.117 to 1.210
   * - B, ff, ``ring_clk``
     - 0.842 to 0.879
     - -40 / -42
     - -69 / -69
     - -28 / -21
     - 0
     - 0.705 to 0.747

The port driver adds its own delay and a slower edge; on ``ring_clk`` the
wire from the port to the first tree buffer is long (the model gives the
pin 41 fF against 10 fF for ``clk``). Both extractions read the same
rules file, and with the same parasitics the two timers agree within
1 ps, so that step is the extractor alone: the models are up to 82 ps
faster than sign-off's extraction would make them. The edge is rising in
both figures (the falling tables are up to 72 ps higher), neither has a
source latency, and neither counts the clock gates.

A top-level timer (OpenSTA, with the ss model in a small chip netlist)
reads the model's rising ``max_clock_tree_path`` at the pin's slew as the
block's internal clock latency and does not derate it (3.501 ns with or
without a 5% derate); the chip's derate applies to the chip's own tree and
to the model's delay arcs. The integration notes therefore now give the
models' values as the figures to balance to, one per clock and corner.
Other timers were not tried.
