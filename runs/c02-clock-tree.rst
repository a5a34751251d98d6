========================================
c02: clock tree from gate copies
========================================

Layout runs from the detailed placement of commit a5cb8fb (the placement of
run s04), with the clock-tree stage rewritten three times. Figures before
routing are the stage's own estimates at ss_100C_1v60 on placement wires;
figures after routing are from the clock report (``make clock-report``),
which extracts each corner with its own rules and takes the latest rising
clock edge at every register of ``clk`` (9,236 registers).

Cause
=====

Run c01 found it: the FFT's clock gate drives 3,306 registers, and its tree
alone is five levels deep, so every other branch was padded up to it. The
routed tree of s04 reached 5.83 ns with 520 ps of skew at ss. At ss a
``clkbuf_16`` stage costs 0.32 to 0.48 ns at 0.05 to 0.2 pF, a
``clkinv_16`` stage 0.16 to 0.26 ns at the same loads, and an
``sdlclkp_4`` 0.50 ns at 0.05 pF (Liberty tables, input slew 0.2 ns).

Attempts
========

1. The tree builder's own tree from the pin, allowed to copy clock gates,
   with a skew limit of 200 ps: 4.69 ns and 65 ps before routing. It made
   five gate copies only, and the FFT's branch still ran 2.8 ns from its
   gate to its registers.
2. Own gate copies, one at the centre of each cluster of about 100
   registers (k-means on the register places), under the tree builder's
   tree: 3.59 ns and 84 ps, but the gates' enable nets were left with
   their loads spread over the die and setup failed by 9.75 ns. With the
   enables repaired: 3.83 ns (100 registers a copy, longer buffer spans),
   4.19 ns (60), 4.41 ns (250). The builder joins far cells in twos to
   fours, so the path from the pin to the gates held six ``clkbuf_16``
   levels.
3. Own gate copies on a placed inverter distribution (kept). Every gate of
   ``clk`` is split into copies of about 16 registers (32 in the end, see
   below), the ungated registers into clusters behind a ``clkbuf_8``, and
   the 582 cluster drivers are grouped under ``clkinv_16`` inverters by
   k-means, ten to an inverter, then four, up to one centre inverter and a
   trunk to the pin. Pad buffers balance the branches to the latest.

.. list-table::
   :header-rows: 1

   * - Tree (attempt 3)
     - Latest branch before padding
   * - 24 registers a copy, fanout 10 then 4
     - 3.277 ns
   * - 24 registers a copy, fanout 10 then 3
     - 3.374 ns
   * - 24 registers a copy, fanout 12 then 2
     - 3.636 ns
   * - 32 registers a copy, fanout 8 then 4
     - 3.279 ns
   * - 16 registers a copy, fanout 10 then 4
     - 3.177 ns

A finer balance, in which each cluster driver took the size among
``sdlclkp_2``/``sdlclkp_4`` or ``clkbuf_4`` to ``clkbuf_16`` nearest the
target, cut the routed skew from 358 to 343 ps but cost 0.19 ns of setup
at sign-off (the slower gate's clock edges), and was dropped.

The tree with 16 registers a copy, each gate copy driving its registers
directly, gave 3.483 ns and 358 ps after routing (commit 2f08c3f), but the
whole run s05 failed the sign-off command's clock-pin slew bar: 396.78 ps
at tt against 150 ps, on 6,764 of 9,658 clock pins (0.655 ns at ss). The
kept tree therefore splits the gates into copies of 32 registers and has
the tree builder make each copy's leaves with at most 0.22 ns of slew at
ss (about 0.6 times that at tt). It adds one leaf level, about 0.3 ns.

Balancing with whole ``clkbuf_4`` pads (239 ps each) left the branches up
to half a step apart, 435 ps of skew after routing. Pads of four cells,
measured where they stand (``buf_6`` 158 ps, ``clkbuf_4`` 239 ps,
``clkdlybuf4s18_2`` 373 ps, ``clkdlybuf4s25_2`` 550 ps), are now chosen
one a round for the branch's remaining lag. A ``buf_16`` pad, whose input
loads the feed three times as much as a gate's clock pin, made the padded
branches' siblings late; a variant that aimed each round at the latest
branch as it then stood ran away (the target rose from 3.34 to 4.12 ns in
eight rounds) and was dropped.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure (clock report)
     - s04
     - 16 a copy, direct (s05)
     - kept tree (commit 9b9f506)
   * - ``clk`` insertion at ss (latest register)
     - 5.827 ns
     - 3.483 ns
     - 3.799 ns
   * - ``clk`` skew at ss (latest less earliest)
     - 520 ps
     - 358 ps
     - 274 ps
   * - ``clk`` at ff_n40C_1v95
     - 1.945 to 2.149 ns
     - 1.175 to 1.323 ns
     - 1.319 to 1.446 ns
   * - ``ring_clk`` insertion, skew at ss
     - 2.782 ns, 80 ps
     - 2.718 ns, 66 ps
     - 2.337 ns, 17 ps
   * - Sign-off clock-pin slew at tt (at most 150 ps)
     - passed
     - 396.78 ps
     - passed

The plan's targets (250 ps and 2.5 ns at ss) are still missed. The path
to the latest register runs through the input and the trunk (about
0.9 ns), the centre and three distribution levels, each loaded with 0.25
to 0.6 pF of wire (0.4 to 0.6 ns each), a pad, the gate copy and its
leaves (about 0.9 ns). A distribution that crosses the 2.9 mm die from the
west pin needs about three such levels, so about 3.1 ns is the floor of
this structure at ss, and 3.4 ns with leaves sharp enough for the
clock-pin bar. The skew that remains is the pads' half step and the
difference between placement estimates and routed wires. Both misses stay
in signoff/pending.

The kept tree has 274 gate copies, 10 cluster buffers, 41 distribution
inverters and 459 pads, and moves the mean arrival at ss from 5.57 to
3.63 ns, which every port budget that follows the clock's mean arrival
takes up. The quick sign-off run on it (``--only slack,electrical,clocks``)
passed with setup +1.074 ns and hold +0.099 ns.
