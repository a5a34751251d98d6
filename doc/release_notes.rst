======================
aclr_sem release notes
======================

``aclr_sem`` is built in two revisions from one netlist. Revision A has the
full L-shaped outline, and revision B has its south edge moved north by
229 um. Release 1.0 is the first layout of both revisions, and releases
1.1 to 1.3 are ECOs on the routed layouts of the release before them.
Release 2.0 is the 83.3 MHz grade: a new layout of both revisions in
release 1.3's outlines and pins, which release 2.1 signed off at 75 MHz.
Release 2.2 is a new layout of both revisions at 75 MHz that mends the
FMA's infinite addend and clocks each SRAM port after the registers that
capture its read data. Each release is tagged, and each revision of it is
signed off by a release run of the sign-off command from a clean checkout
with the locked limits beside it. A revision is signed off when its
release run ends ``SIGNOFF PASS``.

Every figure below names the run that gave it. The records of the runs are
listed in *Runs*.

Release 2.2
===========

Release 2.2 is a new layout of both revisions for the specification's
75 MHz. It is tagged ``v2.2``, and both revisions are signed off by
release run r08 from a clean checkout of commit 50bca90, which rebuilt
run s18's layouts byte for byte.

Changes
-------

- RTL. The FMA keeps an infinite addend (grade/rtl.patch on release 1.2's
  RTL, which rtl/ keeps as release 1.0's). An overflowed channel
  accumulator now stays infinite with its sign, where it could come back
  finite, for example FMA(1.0, -1.0e38, +inf) gave about 2.4e38. The
  reference model, the FMA unit test (a new category of 6,000 infinite
  addends, 1,129 of which fail on release 1.0's FMA) and the model's
  tests cover it.
- A new own check, ``sram-hold-check``, times every path from an SRAM's
  read data on the final layout at ss and ff with OCV: the capture
  register's latest clock arrival may trail the SRAM clock pin's earliest
  arrival by at most 0 - t_H - 0.05 ns (*aclr_sem specification*,
  section Memories). Its test fails on each broken copy of the tables.
- Clock tree. Each SRAM port with read data gets pads until its early
  arrival at ss comes 0.22 ns after the latest late arrival among its
  capture registers. The pads are then trimmed to other buffer and delay
  cells, which bring every port to between 0.03 ns short of that goal and
  0.01 ns past it (run s18). The tree builder aims at 0.20 ns of
  clock-pin slew at ss.
- Layout. Timed at 13.333 ns (constraints/aclr_sem.layout.sdc, with the
  SRAM read allowance), synthesized at 12.0 ns as release 2.0, with up to
  40 tracks of global routing overflow against the adjusted met2 capacity
  let through to detailed routing. Run s16 gives the tries that led here.
- ``make signoff`` signs off the two 75 MHz configurations only, with
  every own check at 75 MHz. Release 2.0's own ``make grade-signoff``
  and release 2.1's digest check (``release-digest``) stay in the tree
  for their commits, d005e04 and 6115847.
- Continuous integration now runs the testbench, coverage, mutants and
  the N = 128 testbench on the shipped sources (build/grade/rtl), with its
  checks side by side and without release 1.0's flow (558 s, run i02),
  and the release 1.3 read allowance rule keeps the check's exit status
  through its pipe.

Targets
-------

Sign-off figures are those of run s19, which release run r08 read again,
and the own checks' figures those of runs s18, s19 and r08, on the same
layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A
     - Revision B
   * - Setup at ss in func; hold at ff
     - +1.463 ns; +0.088 ns
     - +1.410 ns; +0.066 ns
   * - Clock-pin slew at tt (goal 142.5 ps)
     - 123.5 ps
     - 125.4 ps
   * - SRAM read hold check at ss and ff (least spare)
     - +0.299 ns, +0.054 ns
     - +0.272 ns, +0.025 ns
   * - SRAM reads against the 3 ns allowance plus 0.3 ns
     - all 304 pass, the least 0.129 ns beyond
     - all 304 pass, the least 0.015 ns beyond
   * - Power at tt on the workload (estimate); static IR drop
     - 97.78 mW; 0.48%
     - 98.85 mW; 0.52%
   * - ``clk`` insertion and skew at ss, clock report (plan 2.5 ns,
       250 ps)
     - 3.792 ns, 322 ps
     - 4.216 ns, 419 ps
   * - DRC, LVS, antennas, frozen check against release 1.3
     - clean, pass
     - clean, pass

Open points
-----------

- The gate-level tests fail in 25 of 32 runs (run r08). All 16
  reset-crossing runs fail the timing-check rule on
  ``u_response_fifo.wr_index[1]``, as on release 2.0's layouts, with
  every crossing check passing. All 8 write order runs of revision A fail
  the test's own condition: with 4 ns (ss) and 2 ns (ff) added at the
  flops that end a push, the reset reaches them only 0.376 and 0.784 ns
  after the response FIFO's write pointer, under the test's 1 ns, because
  in this layout the pointer's reset comes 3.62 ns (ss) after those
  flops'. The order that the test forces was therefore not reached in A.
  With 6 ns added, it was, and no run broke the order (run v09).
  One run of revision B fails the sweep D rule that run v08 found
  stricter than the specification.
- The SRAM margins are thin in revision B (0.015 ns of read spare,
  +0.025 ns of read hold at ff) and rest on the typical-only SRAM model.
- The clock report misses the plan's targets, by more in revision B than
  in release 2.0 (4.019 ns and 358 ps there).
- Release 2.0's open points stand for the rest.

Errata of releases 1.0 to 2.1
-----------------------------

Every release before 2.2 has both faults that release 2.2 mends. Their
layouts are not changed.

- The FMA turns an infinite channel accumulator finite again when a later
  product of that channel is finite and large (all releases, same RTL).
- Registers that capture SRAM read data may be clocked after the SRAM's
  rising edge, after which the data may change. The read hold check
  fails on every released layout (run s16):

.. list-table::
   :header-rows: 1

   * - Layouts
     - Revision A
     - Revision B
   * - Releases 1.0 to 1.3
     - 403 of 608 paths; -0.316 ns at ss, -0.173 ns at ff
     - 344 of 608 paths; -0.299 ns at ss, -0.141 ns at ff
   * - Releases 2.0 and 2.1
     - 607 of 608 paths; -0.327 ns at ss, -0.172 ns at ff
     - 603 of 608 paths; -0.315 ns at ss, -0.171 ns at ff

The check assumes that read data change at the SRAM clock pin's rising
edge (no output hold characterized) and gives no credit for the path to
the register or for the shared clock path, so the true margin is larger
by amounts that no model of this kit gives.


Release 2.1
===========

Release 2.1 is tagged ``v2.1`` and is signed off in both revisions. It
is release 2.0's two layouts, unchanged, signed off at the
specification's 75 MHz (``clk`` at 13.333 ns). It supersedes releases 1.0
to 1.3 for the 75 MHz part, and release 2.0 stays the 83.3 MHz grade.
Its design files are those of commit 6115847, on which the release run
r07 ran. Later commits change documents, run records and a log line of
the gate-level bench.

Changes
-------

Run f01 found that release 1.3's layouts miss the specification's 3 ns
SRAM read allowance with the releases' 0.3 ns margin at their own
13.333 ns, and run f03 found the same miss in every release from 1.0 on
(the erratum under each of them). Release 2.0's layouts keep the
allowance at 12.0 ns and sit in release 1.3's outline, pins, pin order
and met5 straps, so the 75 MHz part moves to them:

- Sign-off configurations aclr_sem_75mhz and aclr_sem_75mhz_revb with the
  specification's limits for each revision's outline, ``clk`` at
  13.333 ns, the releases' functional and scan-shift constraints (which
  match every object of the grade's netlist), the frozen check against
  release 1.3's layout of the same revision with met5, and the releases'
  margins as goals. They name the same layout files as release 2.0's
  configurations.
- An own check that each signed-off final DEF has the digest that run
  r06 recorded for release 2.0 (``release-digest``, with its test). The
  GDS carries its write time and is not compared.
- The own checks and hand-off views at 75 MHz, in folders of their own
  (``reports_75mhz``, ``handoff_75mhz``), whose rules rerun when an
  input's content changes.
- Gate-level reset tests of release 2.0's layouts (``make
  grade-gatesim``): a copy of the releases' bench with the ``clk``
  period, its phase against ``ring_clk`` and the sweep spans as
  parameters, run on both revisions at ss and ff at 13.333 ns and at
  12.0 ns with three phases.
- ``make signoff`` now builds and signs off the current release, both
  revisions at both clocks, with every own check, and ends with one
  verdict line per configuration. Release 1.0's target is now ``make
  signoff-1.0``; the other releases keep theirs.
- The grade's floorplan stages read a committed capture of release 1.3's
  floorplan, which a full build checks against the rebuilt layout, so
  that continuous integration no longer routes release 1.0 and runs the
  three ECOs before the grade places: it took 754 s for commit 54f1484
  (run i01), down from 1,969 s.
- A review of the plan found five points, H1 to H5, each fixed (*aclr_sem
  design review*, section Review of the plan for release 2.1).

For the chip, *aclr_sem integration*, section Release 2.1, gives which
layout serves which clock, the erratum and what a chip that moves from
release 1.3 must redo: balance ``clk`` and ``ring_clk`` to the new model
latencies (revision B's ``clk`` arrives 0.371 ns later at ss), time the
chip again with the new views, make new scan patterns and plan
metal-only changes on the new spare groups.

Release run
-----------

Release run r07 started from a clean checkout of commit 6115847, with the
locked limits beside it and an environment of ``HOME`` (empty), ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only. It ran::

   make signoff THREADS=4 GRADE_GATESIM_JOBS=2 GRADE_SIGNOFF_ARGS=--release

It rebuilt releases 1.0 to 1.3 and release 2.0's layouts from scratch,
their final DEFs byte-identical to those of run r06, and ended after
194 minutes with::

   SIGNOFF PASS aclr_sem_75mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_75mhz_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_83mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_83mhz_revb: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: failed: grade-checks-75mhz-a grade-checks-75mhz-b grade-checks-a grade-checks-b grade-gatesim

The record and lock checks passed, and the figures equal runs s15 and
s13. Of the own checks, the clock report fails in each of the four
``grade-checks`` targets, as in every release, and the gate-level reset
tests fail as in run v08 (19 of 32 runs, each verdict equal to v08's);
every other own check passed. Run r07's record has the rest.

Targets
-------

The figures at 75 MHz are those of sign-off run s15 and the own checks of
run s14, on the layouts whose DEFs release 2.0's release run r06
recorded.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A
     - Revision B
   * - Setup at ss_100C_1v60, func and shift
     - 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV; shift 25 MHz;
       the releases' goal +0.3 ns in func
     - +2.622 ns, +6.350 ns
     - +2.032 ns, +7.043 ns
   * - Hold at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - 0.05 ns uncertainty; the releases' goal +0.05 ns at ff
     - +0.415, +0.202, +0.093 ns
     - +0.385, +0.183, +0.096 ns
   * - SRAM reads against the 3 ns allowance plus 0.3 ns
     - own check
     - 304 paths, the least 0.948 ns beyond
     - 304 paths, the least 0.900 ns beyond
   * - Clock-pin slew at tt
     - at most 150 ps; the releases' goal 142.5 ps
     - 137.6 ps
     - 139.3 ps
   * - Clock ``clk`` at ss: insertion, skew
     - 2.5 ns, 250 ps (the plan's targets)
     - 3.764 ns, 246 ps by the clock report; insertion missed
     - 4.019 ns, 358 ps by the clock report; missed
   * - Port budgets (iq 5.3, lo 6.7, rd 6.0, flags 5.3, ring 18 ns)
     - from the mean clock arrival
     - met; port skew 0.153 ns
     - met; port skew 0.088 ns
   * - Frozen against release 1.3: ports, pins, pin order, outline, met5
     - unchanged
     - pass
     - pass
   * - Final DEF against release 2.0's digest
     - own check
     - pass
     - pass
   * - Power at tt_025C_1v80 on the workload at 13.333 ns (estimate)
     - none; 5 mW assumed for each SRAM
     - 97.11 mW, of it 69.50 mW SRAMs (40 mW assumed) and 27.61 mW logic;
       release 1.3 97.20 mW
     - 96.96 mW, of it 69.50 mW SRAMs (40 mW assumed) and 27.46 mW logic;
       release 1.3 99.02 mW
   * - Static IR drop
     - 3% per rail
     - 0.52% (9.3 mV)
     - 0.54% (9.8 mV)
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - Gate-level reset tests, 13.333 and 12.0 ns (run v08)
     - every run passes
     - crossing checks pass; timing-check rule fails in 8 of 8; write
       order 6 of 8
     - crossing checks pass; timing-check rule fails in 8 of 8; write
       order 7 of 8

Cells, spare groups, equivalence and the bench are release 2.0's.

Open points
-----------

Release 2.1 keeps release 2.0's open points: the clock tree misses the
plan's insertion delay in both revisions and its skew in revision B, and
equivalence leaves 660 (A) and 663 (B) compare points to random cycles.
The gate-level reset test fails its timing-check rule on these layouts as
on releases 1.1 and 1.2, with every crossing check passing, and the write
order test fails 3 of 16 runs at 12.0 ns with one ``ring_clk`` phase, on
sweep D's rule that a write pushed at a ring reset is never carried out,
though each such write was taken within the three ``clk`` edges that the
specification allows (run v08). A chip that moves from release 1.3 must balance its clocks
again, time again, make new scan patterns and use the new spare groups
(*aclr_sem integration*, section Release 2.1).


Release 2.0
===========

Release 2.0 is the 83.3 MHz grade of both revisions. Its design files are
those of commit d005e04, on which the release run r06 ran. Later commits
change documents, run records and the make rule that copies the grade's
picture into doc/images.

Changes
-------

``clk`` runs at 12.0 ns (83.3 MHz) instead of 13.333 ns; everything else
that the specification sets stays, and so does the function of release
1.3. Each revision is laid out anew from the grade's synthesis of release
1.2's RTL (no RTL change) in the die, core, notch, signal pins, pin order,
SRAM places and met5 straps of its release 1.3 layout; the floorplan,
power grid and pin stages fail on any difference. The grade has its own
constraints (constraints/aclr_sem_83mhz.*), design description, settings,
make rules and bench command (grade/), so releases 1.0 to 1.3 still build
byte for byte. *aclr_sem specification*, section The 83.3 MHz grade, gives
the plan, and *aclr_sem integration*, section Release 2.0, what changes
for the chip.

Run f01 timed release 1.3's layouts at 12.0 ns: A missed by 0.42 ns and B
by 0.78 ns in the arithmetic units, and the SRAM reads, which the timer
passed, missed the specification's 3 ns read allowance on 111 and 137 of
304 paths. The grade closes both (runs f02 and s13) with:

- synthesis at 12.0 ns without flip-flops with an enable pin, whose scan
  twin sets up in about 0.95 ns at ss against 0.43 ns;
- layout constraints that give every SRAM read arc its 3 ns allowance and
  a 0.2 ns guard band, with setup repaired to +0.3 ns;
- placement for routing as well as timing in revision B;
- spare groups of release 1.3's contents planned over the whole rows, 110
  in revision A and 102 in B, before the clock tree.

A new own check, ``make sram-read-check`` (scripts/sram_read_check.py),
holds every path from an SRAM's read data to the allowance with 0.3 ns of
margin. It passes on both grade layouts and fails on release 1.3's
layouts at their own 75 MHz (run f01), which stay as released. ``make
grade-bench`` runs the top-level testbench on the grade's RTL at 12.0 ns.
A review of the grade's plan found five points, G1 to G5, each fixed
(*aclr_sem design review*, section Review of the 83.3 MHz grade's plan).

.. image:: images/aclr_sem_83mhz.png
   :width: 400
   :alt: Routed layout of the 83.3 MHz grade, revision A

The picture shows revision A's grade after routing (run s13).

Release run
-----------

Release run r06 started from a clean checkout of commit d005e04, with the
locked limits beside it and an environment of ``HOME``, ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only. It ran::

   make grade-signoff THREADS=8 GRADE_SIGNOFF_ARGS=--release

It rebuilt releases 1.0 to 1.3 and the grade from scratch, their final
DEFs byte-identical to those of runs r01 to r05 and s13, and ended::

   SIGNOFF PASS aclr_sem_83mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS aclr_sem_83mhz_revb: 31 passed; not applicable: rebuilt, levels, faults

The record and lock checks passed. The grade's bench at 12.0 ns passed 12
of 12 runs, and every own check of both layouts passed but the clock
report (``clk`` at ss 3.764 ns and 246 ps in A, 4.019 ns and 358 ps in B,
against the plan's 2.5 ns and 250 ps), so the target ended ``failed:
checks-a checks-b`` after 162 minutes. Continuous integration passed on
clean checkouts of commit 00b590c with an empty ``HOME`` at eight threads:
in 33 minutes while the release run's sign-off runs shared the 15 cores,
and in 32.8 minutes (1,969 s) alone but for a short sign-off run of the
frozen check, over the 20 minutes that it must stay within (open);
run r06's record has the rest.

Targets
-------

The figures are those of run s13, which the release run r06 read again
from the same layouts, unless the table names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A
     - Revision B
   * - Setup at ss_100C_1v60, func and shift
     - 83.3 MHz (12.0 ns), 0.4 ns uncertainty, 5% OCV; shift 25 MHz;
       the releases' goal +0.3 ns in func
     - +1.289 ns, +6.350 ns
     - +0.699 ns, +7.043 ns
   * - Hold at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - 0.05 ns uncertainty; the releases' goal +0.05 ns at ff
     - +0.416, +0.202, +0.093 ns
     - +0.385, +0.183, +0.096 ns
   * - SRAM reads against the 3 ns allowance plus 0.3 ns
     - own check
     - 304 paths, the least 0.281 ns beyond
     - 304 paths, the least 0.234 ns beyond
   * - Slew, load, fanout
     - Liberty and 1 ns (SDC)
     - pass
     - pass
   * - Clock-pin slew at tt
     - at most 150 ps; the releases' goal 142.5 ps
     - 137.6 ps
     - 139.3 ps
   * - Clock ``clk`` at ss: insertion, skew
     - 2.5 ns, 250 ps (the plan's targets)
     - 3.764 ns, 246 ps by the clock report; insertion missed
     - 4.019 ns, 358 ps by the clock report; missed
   * - Port budgets (iq 5.3, lo 6.7, rd 6.0, flags 5.3, ring 18 ns)
     - from the mean clock arrival
     - met; port skew 0.153 ns
     - met; port skew 0.088 ns
   * - Frozen against release 1.3: ports, pins, pin order, outline, met5
     - unchanged
     - pass
     - pass
   * - Spare groups: distance of the farthest logic cell to a group's
       centre (Manhattan)
     - about 250 um
     - 225.9 um, 110 groups
     - 227.6 um, 102 groups
   * - Cells
     - about 40,000 (80,000 ceiling)
     - 45,349 after synthesis, 56,207 placed
     - the same synthesis; 56,090 placed
   * - Power at tt_025C_1v80 on the workload at 12.0 ns (estimate)
     - none; 5 mW assumed for each SRAM
     - 103.14 mW, of it 72.77 mW SRAMs (40 mW assumed) and 30.37 mW
       logic
     - 102.98 mW, of it 72.77 mW SRAMs (40 mW assumed) and 30.22 mW
       logic
   * - Static IR drop
     - 3% per rail
     - 0.55% (9.8 mV)
     - 0.57% (10.3 mV)
   * - DRC, LVS, antennas
     - clean
     - clean (DRC 3 of 3, LVS 11 of 11)
     - clean (DRC 3 of 3, LVS 11 of 11)
   * - Equivalence with the grade's synthesis; with the RTL
     - proved
     - pass; 660 of 29,578 compare points by 20,000 random cycles, not
       proved
     - pass; 663 of 29,578 by random cycles, not proved
   * - Bench at 12.0 ns, lines and branches covered, mutants caught
     - every run passes; 90%, 90%; 85% and 70%
     - 16 of 16; 99.8%, 98.9%; 90% and 90% of control mutants
     - the same sources

Open points
-----------

Release 2.0 keeps the open points of release 1.3 that concern the logic
and the tests. The clock tree misses the plan's insertion delay in both
revisions and its skew in revision B (358 ps, the accumulator's, the
FFT's and the power unit's registers coming last). Revision B's setup
margin (+0.699 ns) is about half of A's. The gate-level reset test was not
run on the grade's layouts. Release 1.3's layouts miss the SRAM read
allowance check, as run f01 found; the earlier releases' layouts were not
checked.


Release 1.3
===========

Release 1.3 is tagged ``v1.3`` and is signed off in both revisions. Its
design files are those of commit bcd8c1f, on which the release run r05
ran. Later commits change only documents and run records.

Erratum (release 2.1)
---------------------

Release 1.3's layouts miss the specification's 3 ns SRAM read allowance
with the releases' 0.3 ns margin at their own 13.333 ns, which sign-off
passes because it times the SRAMs' typical-only model (run f03). In
revision A, 8 of 304 read paths are short, by up to 0.270 ns
(``u_coeff`` port 1 into ``u_mapper.weight``), and the fastest ``clk``
that keeps the allowance is 72.1 MHz with the margin and 75.3 MHz without
it. In revision B, 7 of 304 are short, by up to 0.996 ns (``u_coeff``
port 0 into ``u_regs.reply_data``), and the fastest ``clk`` is
65.2 MHz with the margin and 67.9 MHz without it. Release 2.1 supersedes
release 1.3 for the 75 MHz part; *aclr_sem integration*, section
Release 2.1, says what a chip that holds it must do.

Changes
-------

Release 1.3 is release 1.2 with spare groups added to both revisions'
routed layouts, so that a logic fix after the base layers are frozen
changes only metal and vias. The RTL does not change, and the synthesis
stays release 1.2's. Each group holds twelve cells (two inverters, a
buffer, NAND, NOR, AOI, OAI, a 2:1 multiplexer, XOR, a flop without and
one with reset, and its own tie cell). The groups are placed by the logic,
one each at the ring stop, the register unit, the sequencer, the
accumulator and the mapper, and the rest where they cover most of the
remaining logic, so that every logic cell is within 250 um of a group
(*aclr_sem specification*, section Spare groups). Revision A holds 62
groups and revision B 64 (744 and 768 cells). Every input is tied to the
group's tie cell, outputs stay open, and the spare flops take no clock
from the tree and join no scan chain.

``make eco-spare`` runs the ECO on each revision's release 1.2 database
(run e04): the groups go into free sites, where fill and decap give way,
every other cell stays locked in its place, and only the tie nets are new.
The sign-off configurations signoff/aclr_sem_eco3.toml and
signoff/aclr_sem_revb_eco3.toml judge each revision against its release
1.2 layout, with the clock tree kept too (run s11). ``make
eco-spare-distance`` measures the distance on the final layouts, and the
tables *aclr_sem spare groups, revision A* and *revision B* give the
groups' places. What a metal-only change needs, and the block's power, are
in *aclr_sem integration*, sections Spare groups and metal-only changes,
and Power.

.. image:: images/aclr_sem_spares.png
   :width: 400
   :alt: Revision A's 62 spare groups, numbered, over the macros

The picture shows revision A's 62 groups, each numbered to its right, over
the macros and the notch (run e04).

Release run
-----------

Release run r05 started from a clean checkout of commit bcd8c1f, with the
locked limits beside it and an environment of ``HOME``, ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only. It ran::

   make eco-spare-signoff THREADS=8 SPARE_SIGNOFF_ARGS=--release

The target built releases 1.0, 1.1 and 1.2 of both revisions from
scratch, with the same six final DEFs as runs r01 to r04 byte for byte, and
then release 1.3's layouts, which are byte for byte those of runs e04 and
s11. The sign-off command ended as follows, with the figures of run s11.

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - Verdict
   * - A
     - signoff/aclr_sem_eco3.toml
     - ``SIGNOFF PASS aclr_sem_eco3: 31 passed; not applicable: rebuilt,
       levels, faults``
   * - B
     - signoff/aclr_sem_revb_eco3.toml
     - ``SIGNOFF PASS aclr_sem_revb_eco3: 31 passed; not applicable:
       rebuilt, levels, faults``

The project's own checks of both layouts passed in the same run:

- the spare distance check (242.7 um in A, 239.5 um in B, against 250 um),
  with its test, which fails on five bad layouts,
- the check that the committed group tables match both layouts,
- scan shift through all 16 chains, with a broken chain caught,
- the four-state check,
- the floorplan check (108 passed, 0 failed),
- utilization and the views' checks,
- revision B's pin comparison with revision A on the 1.3 layouts, and its
  test.

The clock report failed on both layouts, as the pending list says, so the
target ended ``failed: checks-a checks-b``. The gate-level tests were not
run on the 1.3 layouts. A first release run on commit d635166 was stopped
once its layouts were built, because that commit's views' check had
failed on the spare flops' tied clock pins of run e04's layouts; commit
bcd8c1f changes only that check and its test (run r05).

The continuous-integration script ended ``ci: every check passed`` in a
clean checkout of commit 1510849 with an empty ``HOME``, in 12 minutes.

Targets
-------

The figures are those of release run r05, unless the table names another
run. The sign-off runs s11 read the same figures from the same layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A
     - Revision B
   * - Setup at ss_100C_1v60, func and shift
     - 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV; shift 25 MHz;
       the releases' goal +0.3 ns in func
     - +1.074 ns, +6.665 ns
     - +0.712 ns, +6.624 ns
   * - Hold at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - 0.05 ns uncertainty; the releases' goal +0.05 ns at ff
     - +0.404, +0.181, +0.099 ns
     - +0.449, +0.188, +0.093 ns
   * - Slew, load, fanout
     - Liberty and 1 ns (SDC)
     - pass
     - pass
   * - Clock-pin slew at tt
     - at most 150 ps; the releases' goal 142.5 ps
     - 141.8 ps (141.7 ps in 1.2)
     - 137.4 ps (137.4 ps in 1.2)
   * - Clock ``clk`` at ss: insertion, skew
     - 2.5 ns, 250 ps (the plan's targets)
     - 3.800 ns, 275 ps by the clock report; missed
     - 3.520 ns, 251 ps by the clock report; missed
   * - Port budgets (iq 5.3, lo 6.7, rd 6.0, flags 5.3, ring 18 ns)
     - from the mean clock arrival
     - met; port skew 0.164 ns
     - met; port skew 0.104 ns
   * - ECO: cells added, removed, moved; nets rerouted
     - goals, from the plan: 744 (A) or 768 (B), none, none; at most six
       a group, 372 (A) or 384 (B)
     - 744, 0, 0; 227
     - 768, 0, 0; 215
   * - Frozen: ports, pins, pin order, outline, placement, clock tree
     - unchanged from the same revision's release 1.2, the spare flops
       excepted from the clock tree check
     - pass
     - pass
   * - Spare groups: distance of the farthest logic cell to a group's
       centre (Manhattan)
     - about 250 um
     - 242.7 um, 120.1 um on average, 62 groups (run e04)
     - 239.5 um, 126.7 um on average, 64 groups (run e04)
   * - Cells
     - about 40,000 (80,000 ceiling)
     - 41,334 after synthesis, 50,158 placed
     - the same synthesis; 51,420 placed
   * - Power at tt_025C_1v80 on the workload (estimate)
     - none; 5 mW assumed for each SRAM
     - 97.20 mW, of it 69.50 mW SRAMs (40 mW assumed) and 27.70 mW
       logic
     - 99.02 mW, of it 69.51 mW SRAMs (40 mW assumed) and 29.51 mW
       logic
   * - Static IR drop
     - 3% per rail
     - 0.52% (9.4 mV)
     - 0.55% (10.0 mV)
   * - DRC, LVS, antennas
     - clean
     - clean (DRC 3 of 3, LVS 11 of 11)
     - clean (DRC 3 of 3, LVS 11 of 11)
   * - Equivalence with release 1.2's synthesis; with the RTL
     - proved
     - pass, 9,681 of 9,681 registers; 675 of 29,578 compare points by
       20,000 random cycles, not proved
     - pass; 673 of 29,578 by random cycles, not proved
   * - Bench, lines and branches covered, mutants caught
     - every run passes; 90%, 90%; 85% and 70%
     - 16 of 16; 99.8%, 98.9%; 90% and 90% of control mutants
     - the same sources

Open points
-----------

Release 1.3 keeps every open point of release 1.2. The gate-level reset
test and the gate-level sweeps were not run on the 1.3 layouts; their
figures are those of release 1.2's layouts (runs v07 and r04). Revision
A's clock-pin slew keeps 0.7 ps to the releases' goal of 142.5 ps.


Release 1.2
===========

Release 1.2 is tagged ``v1.2`` and is signed off in both revisions. Its
design files are those of commit 132e979. Later commits change only
documents, run records and the wording of the pending list
(signoff/pending), until release 1.3.

Erratum (release 2.1)
---------------------

Release 1.2's layouts miss the specification's 3 ns SRAM read allowance
with the releases' 0.3 ns margin at their own 13.333 ns, which sign-off
passes because it times the SRAMs' typical-only model (run f03). In
revision A, 8 of 304 read paths are short, by up to 0.270 ns
(``u_coeff`` port 1 into ``u_mapper.weight``), and the fastest ``clk``
that keeps the allowance is 72.1 MHz with the margin and 75.3 MHz without
it. In revision B, 7 of 304 are short, by up to 0.996 ns (``u_coeff``
port 0 into ``u_regs.reply_data``), and the fastest ``clk`` is
65.2 MHz with the margin and 67.9 MHz without it. Release 2.1 supersedes
release 1.2 for the 75 MHz part; *aclr_sem integration*, section
Release 2.1, says what a chip that holds it must do.

Changes
-------

Release 1.2 is release 1.1 with one more ECO on both revisions' routed
layouts. Each FIFO's storage is now addressed and gated by registers of its
write clock (``wr_index``, ``wr_full``). A reset that clears a write
pointer between two edges can therefore no longer steer a push into entry
0, whatever the order in which the reset reaches the pointer and the flops
that end the push (*aclr_sem specification*, section Clocks, resets and
modes). This removes the dependence on the order of two reset paths that
release 1.1 has (see Release 1.1, Open points).

The 16 ``clk`` registers that the two ECOs added get a clock leaf of their
own. This brings revision A's clock-pin slew at tt back to 141.7 ps, on a
leaf that the ECOs did not touch.

The change was reviewed like the plan (*aclr_sem design review*, section
Review of the write order (release 1.2), findings W1 to W5). What it means
for your chip is given in *aclr_sem integration*, section Release 1.2.

The RTL change is the patch eco/fifo_order/rtl.patch. It is applied on top
of release 1.1's sources, so ``make eco-ring-signoff`` still rebuilds
release 1.1. ``make eco-order`` runs the ECO on each revision's release 1.1
database. The sign-off configurations signoff/aclr_sem_eco2.toml and
signoff/aclr_sem_revb_eco2.toml judge each revision's ECO against that
revision's release 1.1 layout.

Two tests come with the release. The write order test
(``make eco-order-test``) and the gate-level sweeps with a late reset
(``make eco-order-gatesim``) fail on release 1.1 and pass on release 1.2
(run v07). The ECO was run with its own targets and the new clock leaf in
run e03, and both layouts were signed off in run s10.

.. image:: images/aclr_sem_eco2.png
   :width: 400
   :alt: The ring stop of revision A with release 1.2's ECO cells highlighted

The picture shows the ring stop's area of revision A after release 1.2's
ECO (run e03). The area is 400 x 370 um near the middle of the die, and the
47 cells that the ECO added are highlighted.

Release run
-----------

Release run r04 started from a clean checkout
of commit 132e979, with the locked limits beside it and an environment of
``HOME``, ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only. It
ran::

   make eco-order-signoff THREADS=8 ORDER_SIGNOFF_ARGS=--release

The target built releases 1.0 and 1.1 of both revisions from scratch, with
the same four final DEFs as runs r01 to r03 byte for byte. It then built
release 1.2's layouts, which are byte for byte those of runs e03 and s10.
The sign-off command ended as follows, with the figures of run s10.

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - Verdict
   * - A
     - signoff/aclr_sem_eco2.toml
     - ``SIGNOFF PASS aclr_sem_eco2: 31 passed; not applicable: rebuilt,
       levels, faults``
   * - B
     - signoff/aclr_sem_revb_eco2.toml
     - ``SIGNOFF PASS aclr_sem_revb_eco2: 31 passed; not applicable:
       rebuilt, levels, faults``

The project's own checks of both layouts passed in the same run:

- scan shift through all 16 chains, with a broken chain caught,
- the four-state check,
- the floorplan check (108 passed, 0 failed),
- utilization and the views' checks,
- revision B's pin comparison with revision A on the 1.2 layouts, and its
  test.

The write order test failed on release 1.1's sources and passed on release
1.2's, with its broken copies caught. Release 1.1's reset-crossing test and
the proof of mutant 96 passed on release 1.2's sources. The gate-level
sweeps with a late reset failed on release 1.1 and passed on 1.2. The
gate-level reset test failed its timing-check rule on both 1.2 layouts, and
the clock report failed on both layouts, as the pending list says. Both are
described under Open points. The target therefore ended
``failed: checks-a checks-b eco-order-gatesim``.

The continuous-integration script ended ``ci: every check passed`` in a
clean checkout of commit 132e979 with an empty ``HOME``, in 11 minutes.

Targets
-------

The figures are those of release run r04 of both configurations (a clean
checkout of commit 132e979, ``make eco-order-signoff``), unless the table
names another run. The sign-off runs s10 read the same figures from the
same layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A
     - Revision B
   * - Setup at ss_100C_1v60, func and shift
     - 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV; shift 25 MHz
     - +1.074 ns, +6.665 ns
     - +0.712 ns, +6.624 ns
   * - Hold at ss_100C_1v60 and ff_n40C_1v95
     - 0.05 ns uncertainty
     - +0.405 ns, +0.099 ns
     - +0.450 ns, +0.093 ns
   * - Slew, load, fanout
     - Liberty and 1 ns (SDC)
     - pass
     - pass
   * - Clock-pin slew at tt
     - at most 150 ps; the ECO's goal 142.5 ps
     - 141.7 ps (147.9 ps in 1.1)
     - 137.4 ps (143.3 ps in 1.1)
   * - Clock ``clk`` at ss: insertion, skew
     - 2.5 ns, 250 ps (the plan's targets)
     - 3.799 ns, 275 ps by the clock report; missed
     - 3.519 ns, 250 ps by the clock report; missed
   * - Port budgets (iq 5.3, lo 6.7, rd 6.0, flags 5.3, ring 18 ns)
     - from the mean clock arrival
     - met; port skew 0.164 ns
     - met; port skew 0.104 ns
   * - ECO: cells added, removed, moved; nets rerouted
     - goals: at most 72, at most 22 (the 17 listed), none; at most 150
     - 47, 17, 0; 145
     - 48, 17, 0; 133
   * - Frozen: ports, pins, pin order, outline, placement
     - unchanged from the same revision's release 1.1
     - pass
     - pass
   * - Cells
     - about 40,000 (80,000 ceiling)
     - 41,334 after the patched synthesis, 49,414 placed
     - the same synthesis; 50,652 placed
   * - Static IR drop
     - 3% per rail
     - 0.52% (9.4 mV)
     - 0.55% (10.0 mV)
   * - DRC, LVS, antennas
     - clean
     - clean (DRC 3 of 3, LVS 11 of 11)
     - clean (DRC 3 of 3, LVS 11 of 11)
   * - Equivalence with the patched synthesis, crossings
     - proved, every crossing listed
     - pass; 675 of 29,578 compare points (FFT stage 3's twiddle
       products) by 20,000 random cycles, not proved
     - pass; 673 of 29,578 by random cycles, not proved
   * - Write order test (``make eco-order-test``)
     - fails on release 1.1, passes on 1.2
     - fails on 1.1 (3 of 3 runs, 10 wrong words a FIFO), passes on 1.2
       (run v07); its checks catch 4 broken copies of the FIFO and miss
       one, as listed
     - the same sources
   * - Gate-level sweeps with the reset 2 to 4 ns late at the push's flops
       (``make eco-order-gatesim``)
     - fail on release 1.1, pass on 1.2
     - fail on 1.1 (302 and 128 wrong words at ss and ff), pass on 1.2
       (run v07)
     - fail on 1.1 (232 and 104), pass on 1.2 (run v07)
   * - Reset-crossing test of release 1.1, all clock ratios
     - passes on 1.2
     - 26 of 26 runs (run v07)
     - the same sources
   * - Gate-level reset test with routed delays (sweeps A to D)
     - every crossing check passes
     - every crossing check passes; the timing-check rule fails on
       ``wr_index`` at the reset edge and as in 1.1 (run v07)
     - the same, and once on the ring stop's clock gate at ff, with 11
       errors, as in 1.1
   * - Bench, lines and branches covered, mutants caught (1.2 sources)
     - every run passes; 90%, 90%; 85% and 70%
     - 16 of 16; 99.8%, 98.9%; 90% and 90% of control mutants (survivor
       96 proved equivalent by ``make eco-order-test`` too)
     - the same sources

Open points
-----------

The open points of every release, listed under Release 1.0, still hold.
Release 1.2 adds or changes the following.

- The sign-off command's equivalence check does not prove 675 (A) and 673
  (B) of 29,578 compare points, the high product bits of FFT stage 3's
  twiddle multiplier. It checks them over 20,000 random cycles (run s10).
- The gate-level reset test (``make eco-order-gatesim``, run v07) still
  fails its timing-check rule, although every crossing check in it passes.
  The first violation now falls on the write sides' ``wr_index``
  registers, which load again at the next edge while the push is low. The
  others fall on the flops listed for release 1.1 (see Release 1.1, Open
  points). The test is kept as it is and listed in signoff/pending.
- With ``scan_mode`` high and ring traffic, a reset pulse that ends
  between two write edges can let a push move ``wr_index`` ahead of the
  write pointer, so an older request or response is taken again (finding
  W1). The ring stop carries no register traffic in scan mode, and no test
  covers the scan-mode case.
- The write order test misses one broken copy of the FIFO, which loads
  ``wr_index`` from the pointer before the edge instead of after it. Neither
  the ring stop nor the test pushes on two write edges in a row. The copy
  is kept in the test's list of broken copies as a listed miss.

Release 1.1
===========

Release 1.1 is tagged ``v1.1`` and is signed off in both revisions. Its
design files are those of commit fdb4f78. Later commits change only
documents, run records and the reasons' wording in signoff/pending.

Erratum (release 2.1)
---------------------

Release 1.1's layouts miss the specification's 3 ns SRAM read allowance
with the releases' 0.3 ns margin at their own 13.333 ns, which sign-off
passes because it times the SRAMs' typical-only model (run f03). In
revision A, 8 of 304 read paths are short, by up to 0.270 ns
(``u_coeff`` port 1 into ``u_mapper.weight``), and the fastest ``clk``
that keeps the allowance is 72.1 MHz with the margin and 75.3 MHz without
it. In revision B, 7 of 304 are short, by up to 0.996 ns (``u_coeff``
port 0 into ``u_regs.reply_data``), and the fastest ``clk`` is
65.3 MHz with the margin and 67.9 MHz without it. Release 2.1 supersedes
release 1.1 for the 75 MHz part; *aclr_sem integration*, section
Release 2.1, says what a chip that holds it must do.

Changes
-------

Release 1.1 is release 1.0 with one ECO on both revisions' routed layouts,
which changes the ring stop's reset crossings. In release 1.0, each
domain's reset cleared the other domain's side of the crossing FIFOs
asynchronously. A ``clk`` reset within the setup window of the
``ring_clk`` edge that starts a read response could then send a stale word
without an error flag, and a ring reset could make the ``clk`` domain carry
out a corrupted write. Release 1.1 resets each FIFO side from its own domain
only (*aclr_sem specification*, section Clocks, resets and modes).

The change and its review are given in *aclr_sem design review*, section
Review of the reset crossings (release 1.1), R1 to R7. What it means for
your chip is given in *aclr_sem integration*, section Release 1.1.

The RTL change is the patch eco/ring_reset/rtl.patch, which make applies to
a copy of rtl/, so ``make signoff`` still rebuilds release 1.0. The ECO is a
script on each revision's release 1.0 database (``make eco-ring``). Each
revision's ECO has its own sign-off configuration, signoff/aclr_sem_eco.toml
and signoff/aclr_sem_revb_eco.toml, which compares it with that revision's
release 1.0 layout. Revision B's release 1.1 is thus compared with revision
B's own 1.0 layout, so its pin order is judged against the same outline and
the frozen check passes.

The reset-crossing test (``make eco-ring-test``) fails on release 1.0 (run
e02) and passes on release 1.1. It also runs at seven other clock ratios
(run v05). The mutation check leaves mutant 96 alive in the patched
sources, and ``make eco-ring-mutant-proof`` proves it equivalent to them.
Both ECO layouts were signed off in run s08.

After the release, a gate-level test of the routed netlists with routed
delays was added (``make eco-ring-gatesim``, runs v04 and v06). Release 1.0
fails it on both hazards. Release 1.1 passes every check of its crossings
in it, but fails its timing-check rule on flops that the ring stop's own
resets reach, and keeps entry 0 of each FIFO whole by path delays rather
than by structure. The layouts and sign-off of release 1.1 are unchanged.

.. image:: images/aclr_sem_eco.png
   :width: 400
   :alt: The ring stop of revision A with release 1.1's ECO cells highlighted

The picture shows the same 400 x 370 um area of revision A after release
1.1's ECO, with that ECO's cells highlighted. ``make eco-ring`` draws it.

Release runs
------------

Two release runs signed release 1.1 off, both from a clean checkout with
the locked limits beside it:

- Run r02 used commit bf56242. It ran
  ``make eco-ring`` and then ``signoff run CONFIG --release`` for both ECO
  configurations. Commit fdb4f78 adds only the proof of mutant 96 and its
  make target.
- Run r03 used commit fdb4f78, later, and
  ran ``make eco-ring-signoff THREADS=8 ECO_SIGNOFF_ARGS=--release``. That
  target builds everything from scratch and runs both sign-offs, the
  reset-crossing test, the proof of mutant 96 and the own checks of both
  ECO layouts. It rebuilt the four final DEFs of run r02 byte for byte.

Both runs ended as follows for each revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - Verdict
   * - A
     - signoff/aclr_sem_eco.toml
     - ``SIGNOFF PASS aclr_sem_eco: 31 passed; not applicable: rebuilt,
       levels, faults``
   * - B
     - signoff/aclr_sem_revb_eco.toml
     - ``SIGNOFF PASS aclr_sem_revb_eco: 31 passed; not applicable:
       rebuilt, levels, faults``

The project's own checks of both ECO layouts passed in run r03:

- scan shift through all 16 chains, with a broken chain caught,
- the four-state check,
- the floorplan check (108 passed, 0 failed),
- utilization and the views' checks,
- revision B's pin comparison with revision A, and its test.

The clock report failed on both layouts, as the pending list says, with the
``clk`` figures at ss given in the table below. ``make eco-ring-signoff``
therefore ends ``failed: checks-a checks-b``. The reset-crossing test
failed on release 1.0's sources and passed on the patched ones, and the
proof of mutant 96 passed.

The continuous-integration script (``.ci/run``, which runs ``make ci``)
ended ``ci: every check passed`` in a clean checkout of commit d7d132d with
an empty ``HOME``, in 8 minutes. It passed again in clean checkouts of
commits 194623d and 76174cf, with the reset-crossing test at the other
clock ratios, in 9 and 7 minutes.

``make eco-ring-signoff``, which now also runs the gate-level reset test,
was run once more from a clean checkout of commit 22d80c1 (run s09, 48
minutes). It rebuilt the same four final DEFs, and both configurations
ended ``SIGNOFF PASS`` with the figures of run r03. The target ended
``failed: checks-a checks-b eco-ring-gatesim`` because of the clock report
of both layouts and the gate-level test, which are both open points.

Targets
-------

The figures are those of the release runs r03 of both ECO configurations (a
clean checkout of commit fdb4f78, ``make eco-ring-signoff``), unless the
table names another run. The release runs r02 (commit bf56242, the same
layouts byte for byte) read the same figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A
     - Revision B
   * - Setup at ss_100C_1v60, func and shift
     - 75 MHz (13.333 ns), 0.4 ns uncertainty, 5% OCV; shift 25 MHz
     - +1.074 ns, +6.671 ns
     - +0.712 ns, +6.617 ns
   * - Hold at ss_100C_1v60 and ff_n40C_1v95
     - 0.05 ns uncertainty
     - +0.405 ns, +0.099 ns
     - +0.450 ns, +0.093 ns
   * - Slew, load, fanout
     - Liberty and 1 ns (SDC)
     - pass
     - pass
   * - Clock ``clk`` at ss: insertion, skew
     - 2.5 ns, 250 ps (the plan's targets)
     - 3.799 ns, 274 ps by the clock report; missed
     - 3.519 ns, 250 ps by the clock report; missed
   * - Clock-pin slew at tt
     - at most 150 ps
     - 147.9 ps (141.7 ps in 1.0)
     - 143.3 ps (137.5 ps in 1.0)
   * - Port budgets (iq 5.3, lo 6.7, rd 6.0, flags 5.3, ring 18 ns)
     - from the mean clock arrival
     - met; port skew 0.164 ns
     - met; port skew 0.104 ns
   * - ECO: cells added, removed, moved; nets rerouted
     - goals: at most 64, exactly the listed 23 (A) or 16 (B), none; at
       most 200
     - 45, 23, 0; 185
     - 51, 16, 0; 124
   * - Frozen: ports, pins, pin order, outline, placement
     - unchanged from the same revision's release 1.0
     - pass
     - pass
   * - Cells
     - about 40,000 (80,000 ceiling)
     - 41,489 after the patched synthesis, 49,384 placed
     - the same synthesis; 50,621 placed
   * - Die area
     - at most 8,349,600 um2 (2,940 x 2,840 um)
     - 8,349,600 um2
     - 2,940 x 2,611 um, 7,676,340 um2
   * - Static IR drop
     - 3% per rail
     - 0.52% (9.4 mV)
     - 0.55% (10.0 mV)
   * - DRC, LVS, antennas
     - clean
     - clean (DRC 3 of 3, LVS 11 of 11)
     - clean (DRC 3 of 3, LVS 11 of 11)
   * - Equivalence with the patched synthesis, crossings
     - proved, every crossing listed
     - pass; 924 of 29,557 compare points (FFT stage 3's twiddle
       products) by 20,000 random cycles, not proved
     - the same
   * - Reset-crossing test (``make eco-ring-test``)
     - fails on release 1.0, passes on 1.1
     - fails on 1.0 (5 of 5 seeds), passes on 1.1 (runs e02 and r03);
       also at other clock ratios, 26 of 26 runs each way (run v05)
     - the same sources
   * - Gate-level reset test with routed delays at ss and ff (``make
       eco-ring-gatesim``)
     - fails on release 1.0, passes on 1.1
     - fails on 1.0 (2 of 2 runs); on 1.1 every crossing check passes and
       the test fails on its timing-check rule, on ``pending_error`` at a
       ring reset (runs v04 and v06) and on flops that a reset clears or
       a push writes (run v06)
     - fails on 1.0 (2 of 2); on 1.1 the same, and once on the ring stop's
       clock gate, with 11 errors (runs v04 and v06)
   * - Throughput, mapper, drain latency
     - 1 cycle per bin, 3 cycles per point, 10 cycles
     - 1.000, 3.000, 8 (bench)
     - the same sources
   * - Bench, lines and branches covered, mutants caught (patched sources)
     - every run passes; 90%, 90%; 85% and 70%
     - 16 of 16; 99.8%, 98.9%; 90% and 90% of control mutants (survivor
       96, new, proved equivalent by ``make eco-ring-mutant-proof``)
     - the same sources

Open points
-----------

The open points of every release, listed under Release 1.0, still hold.
Release 1.1 adds the following.

- Revision A's clock-pin slew passes with 2.1 ps to spare (147.9 of 150 ps
  at tt, runs r02 and r03). Release 1.2 removes this (141.7 ps).
- The sign-off command's equivalence check does not prove 924 of 29,557
  compare points, the high product bits of FFT stage 3's twiddle
  multiplier. It checks them over 20,000 random cycles (runs r02 and r03).
  The project's own equivalence script, which proves the placed netlist
  against the RTL in CI, was also run outside make on release 1.1's final
  netlist of revision A against the patched sources. It ended without an
  answer after 16 minutes (334 registers without a partner), and it is not
  part of any make target.
- The gate-level reset test with routed delays (``make eco-ring-gatesim``,
  runs v04 and v06) fails, although every crossing check in it passes. A
  reset that falls within the setup time of an edge of its own domain gives
  setup violations on flops without a reset. They fall on the
  ``pending_error`` flops, the register unit's access registers and clock
  gates, and the entry being pushed. In one case they fall on the ring
  stop's clock gate, whose unknown output left ``ring_out_data`` unknown
  for 11 edges with ``ring_out_valid`` low (revision B at ff). The
  specification gives the reason for each, and the test is kept as it is
  and listed in signoff/pending. The test runs one clock phase (its driver
  ran a second one in run v06) and leaves short and overlapping pulses to
  the zero-delay tests.
- Entry 0 of each FIFO is kept whole across a reset only by the order of
  two reset paths (0.24 to 0.79 ns at ff, run v06). Release 1.1 fails the
  gate-level sweeps in which the reset reaches the push's flops later (run
  v07). Release 1.2 removes the dependence, and release 1.1 is kept as it
  was signed off.

Release 1.0
===========

Release 1.0 is tagged ``v1.0``. Its files are those of commit e349943 for
revision A and bbe5f44 for revision B. Revision A is signed off. Revision B
is not, because of a fault in the sign-off command's frozen check.

Erratum (release 2.1)
---------------------

Release 1.0's layouts miss the specification's 3 ns SRAM read allowance
with the releases' 0.3 ns margin at their own 13.333 ns, which sign-off
passes because it times the SRAMs' typical-only model (run f03). In
revision A, 8 of 304 read paths are short, by up to 0.270 ns
(``u_coeff`` port 1 into ``u_mapper.weight``), and the fastest ``clk``
that keeps the allowance is 72.1 MHz with the margin and 75.3 MHz without
it. In revision B, 7 of 304 are short, by up to 0.998 ns (``u_coeff``
port 0 into ``u_regs.reply_data``), and the fastest ``clk`` is
65.2 MHz with the margin and 67.9 MHz without it. Release 2.1 supersedes
release 1.0 for the 75 MHz part; *aclr_sem integration*, section
Release 2.1, says what a chip that holds it must do.

Contents
--------

Release 1.0 is the first release of the block. It holds:

- the RTL at full size, frozen at commit 1ce606c, with the outline derived
  from its measured cell, tap and macro areas, which is now a locked goal,
- the specification, interface, integration notes and design review, and
  the bit-exact reference model,
- the self-checking testbench of twelve runs, which passes the sign-off
  command's bench, coverage and mutation checks on release 1.0's and
  release 1.1's sources,
- the flows of revisions A and B to GDS, with a clock tree built from gate
  copies on a placed inverter distribution, two ECO stages on the routed
  layout (hold at the fast corner, slew and setup at the slow one, run
  e01), decap cells in the fill, and the pin comparison of revision B with
  revision A,
- the hand-off views of every layout (GDS, LEF abstract with the L outline,
  Liberty models at ss and ff, netlist, SPEF, SDC and the pin table), each
  checked against its layout (``make views-check``),
- the project's own checks, which are the floorplan and scan targets, a
  scan shift simulation through all 16 chains, a four-state check of the
  control outputs after reset, equivalence of the scan-stitched netlist,
  utilization, and the views' checks.

Release run
-----------

The release runs are recorded as run r01, and the
figures of release 1.0 are those of the sign-off runs s06 (revision A) and
s07 (revision B). The runs ended as follows.

.. list-table::
   :header-rows: 1

   * - Revision
     - Commit
     - Verdict
   * - A
     - e349943
     - ``SIGNOFF PASS aclr_sem: 30 passed``
   * - B
     - bbe5f44
     - ``SIGNOFF FAIL aclr_sem_revb (not signed off): 30 passed; failed:
       frozen``

The sign-off command assigns the two notch pins to the nearest edge of the
die's bounding box, which moves when the south edge does. The project's pin
comparison (``make compare-pins REVISION=B``) shows them unchanged. The
fault is a tool row in signoff/pending. The frozen check was tried again
with signoff 1.6d on the builds of runs r02 and r03 (``--only frozen``), and
once more later on the builds of runs r03 and r04. Each time, ``flag_done``
and ``flag_limit_fail`` read as moved to the bottom edge.
Releases 1.1 and 1.2 of revision B are judged against their own outline
and do not meet that fault.

``make signoff`` (and ``make signoff REVISION=B``) still rebuilds release
1.0 with the figures of runs r01 and s07.

Open points
-----------

The following points hold for release 1.0 and every later release.

- The plan's clock-tree targets, 2.5 ns of insertion and 250 ps of skew at
  ss, are missed in both revisions and every release (3.80 ns and 275 ps
  in A in release 1.2). Three trees were built, and at ss each distribution
  level across this die costs 0.4 to 0.6 ns (run c02). The chip's tree must
  balance against the latencies in the timing models (*aclr_sem
  integration*, section Clocks and resets, run l01).
- The records of release 1.0 do not give the number of compare points that
  the sign-off command's equivalence check leaves to random cycles.
- The LEF abstract gives the L as an ``OVERLAP`` polygon, which a tool
  reads only if the chip's technology LEF defines that layer.
- Mutant 29 (the saturation of the last stage's rotated imaginary sum,
  which no input can reach) survives without a proof. Mutants 13 and 108
  are caught only by the unit tests, because the top-level bench sees only
  the ports.
- Revision B's strip is built to the stated assumption that 47% governs
  (229 um, rather than a tenth of the free area, 123 um). See *aclr_sem
  integration*, section Revisions.
- With ``scan_mode`` high and ring traffic, a reset can leave a response
  that a later read returns (*aclr_sem design review*, section Review of
  the reset crossings (release 1.1), finding R5). The ring stop carries no
  register traffic in scan mode, and no test covers the scan-mode case.
