====
Runs
====

runs/signoff.csv holds the main figures of runs s06 (``aclr_sem``), s07
(``aclr_sem_revb``), s08 (``aclr_sem_eco`` and ``aclr_sem_revb_eco``,
release 1.1), s10 (``aclr_sem_eco2`` and ``aclr_sem_revb_eco2``,
release 1.2), s11 (``aclr_sem_eco3`` and ``aclr_sem_revb_eco3``,
release 1.3), s13 (``aclr_sem_83mhz`` and ``aclr_sem_83mhz_revb``,
release 2.0) and s15 (``aclr_sem_75mhz`` and ``aclr_sem_75mhz_revb``,
release 2.1), written by the sign-off command's --record; the record check
compares later runs with it.

Each row is one run of the flow or of the sign-off checks that decided
something. The record of each run gives the failing paths or report lines,
the cause and what followed. Timing is at the slow corner
(ss_100C_1v60) with OCV and uncertainty; before the clock tree, clocks are
ideal. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p01
     - 2d78f32
     - detailed placement
     - +0.830
     - 0
     - not timed
     - not routed
     - not routed
     - 533,520 (synthesis, scan flops)
     - `p01 <p01-placement.rst>`_
   * - v01
     - 8c133cc
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `v01 <v01-mutants.rst>`_
   * - v02
     - 7f8b219
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `v02 <v02-mutants.rst>`_
   * - c01
     - 2d78f32
     - clock tree
     - -0.36
     - 
     - 
     - 
     - 
     - 
     - `c01 <c01-clock-tree.rst>`_
   * - g01
     - 2d78f32
     - global route
     - +0.112
     - 0
     - +0.210 / +0.106
     - 0 to 228 over the runs
     - 
     - 
     - `g01 <g01-global-route.rst>`_
   * - s01
     - 2d78f32
     - whole sign-off
     - -0.159 func, -4.246 shift
     - 
     - +0.079 (ff)
     - 10 tracks
     - 41 (npc.2)
     - 600,151
     - `s01 <s01-signoff.rst>`_
   * - s02
     - aa32466
     - whole sign-off
     - +0.965 func, +6.379 shift
     - 0
     - +0.113 (ff)
     - 3 tracks
     - 4 (npc.2)
     - 601,162
     - `s02 <s02-signoff.rst>`_
   * - s03
     - 4eac04d
     - whole sign-off
     - +0.965 func, +6.379 shift
     - 0
     - +0.113 (ff)
     - 3 tracks
     - 4 (npc.2)
     - 601,162
     - `s03 <s04-signoff.rst>`_
   * - s04
     - b04bb13
     - whole sign-off
     - +0.635 func, +6.750 shift
     - 0
     - +0.003 (ff)
     - 
     - 0
     - 598,766
     - `s04 <s04-signoff.rst>`_
   * - v03
     - c8ef123 (RTL 1ce606c)
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `v03 <v03-mutants.rst>`_
   * - c02
     - a5cb8fb to 9b9f506
     - clock tree, routed
     - +1.074 (s06)
     - 0
     - +0.099 (ff, s06)
     -
     -
     -
     - `c02 <c02-clock-tree.rst>`_
   * - e01
     - b04bb13 to 9b9f506
     - ECO stages
     - +0.910 (flow)
     - 0
     - +0.103 (ff, flow)
     -
     -
     -
     - `e01 <e01-eco.rst>`_
   * - s05
     - 2f08c3f
     - whole sign-off
     - +0.685 func, +6.804 shift
     - 0
     - +0.101 (ff)
     -
     - 0
     - 602,497
     - `s05 <s05-signoff.rst>`_
   * - s06
     - 9b9f506
     - whole sign-off, PASS
     - +1.074 func, +6.673 shift
     - 0
     - +0.099 (ff)
     -
     - 0
     - 605,038
     - `s06 <s06-signoff.rst>`_
   * - b01
     - 69ac067 and the notch strips
     - revision B, partial sign-off
     - +0.712 func, +6.624 shift
     - 0
     - +0.093 (ff)
     - 
     - not run
     - 
     - `b01 <b01-revision-b.rst>`_
   * - s07
     - e349943
     - whole sign-off, revision B, OPEN
     - +0.712 func, +6.624 shift
     - 0
     - +0.093 (ff)
     -
     - 0
     - 609,065
     - `s07 <s07-signoff-revb.rst>`_
   * - r01
     - e349943, bbe5f44
     - release runs of both revisions
     - as s06 and s07
     - 0
     - as s06 and s07
     -
     - 0
     - as s06 and s07
     - `r01 <r01-release.rst>`_
   * - l01
     - 52c7d69
     - clock latency of the timing models, both revisions
     - not timed
     -
     -
     -
     -
     -
     - `l01 <l01-clock-latency.rst>`_
   * - e02
     - 45e5bf4
     - release 1.1's ECO on both revisions, to GDS
     - +0.910 (A), +0.553 (B), the flow's reading
     - 0
     - +0.103 (A), +0.102 (B) (ff)
     -
     - 0 (router)
     -
     - `e02 <e02-eco-reset-crossings.rst>`_
   * - s08
     - d6176dc
     - whole sign-off of both ECO layouts
     - +1.074 (A), +0.712 (B) func
     - 0
     - +0.099 (A), +0.093 (B) (ff)
     -
     - 0
     - 605,512 (A), 609,638 (B)
     - `s08 <s08-signoff-eco.rst>`_
   * - r02
     - bf56242
     - release runs of release 1.1, both revisions
     - +1.074 (A), +0.712 (B) func
     - 0
     - +0.099 (A), +0.093 (B) (ff)
     -
     - 0
     - 605,617 (A), 609,726 (B)
     - `r02 <r02-release-1.1.rst>`_
   * - r03
     - fdb4f78
     - release 1.1 by ``make eco-ring-signoff``, both revisions, with the
       own checks
     - +1.074 (A), +0.712 (B) func
     - 0
     - +0.099 (A), +0.093 (B) (ff)
     -
     - 0
     - 605,617 (A), 609,726 (B)
     - `r03 <r03-release-1.1-make.rst>`_
   * - v04
     - e593e2a
     - gate-level reset test with routed delays, both releases and
       revisions at ss and ff
     - not timed
     -
     -
     -
     -
     -
     - `v04 <v04-gate-reset.rst>`_
   * - v05
     - 250f5bf
     - reset-crossing test at seven other clock ratios
     - not timed
     -
     -
     -
     -
     -
     - `v05 <v05-ratio-cases.rst>`_
   * - v06
     - 7874f75
     - gate-level reset test with resets across a FIFO push
     - not timed
     -
     -
     -
     -
     -
     - `v06 <v06-gate-reset-push.rst>`_
   * - s09
     - 22d80c1
     - release 1.1 by ``make eco-ring-signoff`` with the gate-level reset
       test, both revisions
     - +1.074 (A), +0.712 (B) func
     - 0
     - +0.099 (A), +0.093 (B) (ff)
     -
     - 0
     - 605,617 (A), 609,726 (B)
     - `s09 <s09-signoff-eco-gatesim.rst>`_
   * - e03
     - ed5578e
     - release 1.2's ECO on both revisions' release 1.1 layouts, to GDS
     - +0.910 (A), +0.554 (B) in the flow
     - 0
     - +0.102 (A), +0.102 (B) (ff, in the flow)
     -
     - 0
     -
     - `e03 <e03-eco-write-order.rst>`_
   * - v07
     - 79df338, ed5578e
     - write order test and gate-level runs of releases 1.1 and 1.2
     -
     -
     -
     -
     -
     -
     - `v07 <v07-write-order.rst>`_
   * - s10
     - ed5578e
     - sign-off of release 1.2, both revisions
     - +1.074 (A), +0.712 (B) func
     - 0
     - +0.099 (A), +0.093 (B) (ff)
     -
     - 0
     - 605,984 (A), 610,095 (B)
     - `s10 <s10-signoff-eco2.rst>`_
   * - r04
     - 132e979
     - release 1.2 by ``make eco-order-signoff``, both revisions, with
       ``--release``
     - +1.074 (A), +0.712 (B) func
     - 0
     - +0.099 (A), +0.093 (B) (ff)
     -
     - 0
     - 605,984 (A), 610,095 (B)
     - `r04 <r04-release-1.2.rst>`_
   * - e04
     - 10b0cc9
     - release 1.3's ECO, spare groups, both revisions
     - +0.910 (A), +0.554 (B), the ECO's own timing
     - 0
     - +0.432 (A), +0.429 (B) (ss)
     -
     - 0
     - 613,664 (A), 618,023 (B)
     - `e04 <e04-eco-spares.rst>`_
   * - s11
     - 52ab816
     - sign-off of release 1.3, both revisions
     - +1.074 (A), +0.712 (B) func
     - 0
     - +0.099 (A), +0.093 (B) (ff)
     -
     - 0
     - 613,664 (A), 618,023 (B)
     - `s11 <s11-signoff-eco3.rst>`_
   * - r05
     - bcd8c1f
     - release 1.3 by ``make eco-spare-signoff``, both revisions, with
       ``--release``
     - +1.074 (A), +0.712 (B) func
     - 0
     - +0.099 (A), +0.093 (B) (ff)
     -
     - 0
     - 613,664 (A), 618,023 (B)
     - `r05 <r05-release-1.3.rst>`_
   * - f01
     - b9f817b
     - the grade's gap: release 1.3's layouts at 12.0 ns
     - -0.423 (A), -0.778 (B) func
     - -10.0 (A), -90.3 (B)
     - not timed
     -
     -
     - 613,664 (A), 618,023 (B)
     - `f01 <f01-83mhz-gap.rst>`_
   * - f02
     - 430ace9 to 07bc717
     - the grade's layouts of both revisions, by attempt
     - +1.084 (A), +0.522 (B), own timing of the last layouts
     - 0
     - +0.102 (A), +0.101 (B) (ff), the flow's
     - 2 (A), 0 (B)
     - 0
     - 629,364 (A), 623,145 (B), last
     - `f02 <f02-83mhz-layout.rst>`_
   * - s12
     - f68fd38
     - first sign-off of the grade, both revisions; not released
     - +0.982 (A), +0.414 (B) func
     - 0
     - +0.068 (A), +0.098 (B) (ff)
     -
     - 0
     - 619,255 (A), 618,710 (B)
     - `s12 <s12-signoff-83mhz.rst>`_
   * - s13
     - 07bc717
     - sign-off of the grade, both revisions
     - +1.289 (A), +0.699 (B) func
     - 0
     - +0.093 (A), +0.096 (B) (ff)
     -
     - 0
     - 629,364 (A), 623,145 (B)
     - `s13 <s13-signoff-83mhz.rst>`_
   * - r06
     - d005e04
     - release 2.0 by ``make grade-signoff``, both revisions, with
       ``--release``
     - +1.289 (A), +0.699 (B) func
     - 0
     - +0.093 (A), +0.096 (B) (ff)
     -
     - 0
     - 629,364 (A), 623,145 (B)
     - `r06 <r06-release-2.0.rst>`_
   * - f03
     - 98c7768
     - SRAM read allowance of releases 1.0 to 1.3 at 13.333 and 12.0 ns
     - -0.270 (A), -0.998 (B) read spare at 13.333 ns
     -
     -
     -
     -
     -
     - `f03 <f03-read-scope.rst>`_
   * - s14, s15
     - 1e481cf, 98c7768
     - sign-off of release 2.0's layouts at 75 MHz, both revisions, and
       the own checks at 13.333 ns
     - +2.622 (A), +2.032 (B) func
     - 0
     - +0.093 (A), +0.096 (B) (ff)
     -
     - 0
     - 629,364 (A), 623,145 (B)
     - `s14 <s14-signoff-75mhz.rst>`_
   * - i01
     - 4c369dc, 1c8ef12
     - time of continuous integration by target
     -
     -
     -
     -
     -
     -
     - `i01 <i01-ci-time.rst>`_
   * - v08
     - 6115847
     - gate-level reset and write order tests of release 2.0's layouts at
       13.333 and 12.0 ns, 32 runs
     -
     -
     -
     -
     -
     -
     - `v08 <v08-gate-reset-grade.rst>`_
   * - r07
     - 6115847
     - release 2.1 by ``make signoff``: both revisions at 75 and 83.3 MHz
       with ``--release``, every own check
     - +2.622 (A), +2.032 (B) func at 75 MHz
     - 0
     - +0.093 (A), +0.096 (B) (ff)
     -
     - 0
     - 629,364 (A), 623,145 (B)
     - `r07 <r07-release-2.1.rst>`_
   * - s16
     - working tree
     - release 2.2's layouts, eight tries of A and five of B; the SRAM read
       hold check on every released layout
     - +1.255 (A), +1.813 (B) func, typical SRAM model
     - 0
     - read hold check +0.057 (A), +0.045 (B) at ff
     - 15 (A), 3 (B)
     - 0
     -
     - `s16 <s16-release-2.2-layout.rst>`_
   * - s17
     - working tree
     - sign-off of revision A from s16's sixth try
     - +1.426 func
     - 0
     - +0.099 (ff)
     -
     - 0
     -
     - `s17 <s17-signoff-75mhz-try6.rst>`_
   * - i02
     - d192868, b4f2dfb
     - continuous integration with its checks side by side
     -
     -
     -
     -
     -
     -
     - `i02 <i02-ci-parallel.rst>`_
   * - s18
     - 751e6a2
     - release 2.2's layouts with the SRAM ports' pads trimmed
     - +0.229 (A), +0.115 (B) at the layout's constraints, flow report
     - 0
     - read hold check +0.054 (A), +0.025 (B) at ff
     - 14 (A), 7 (B)
     - 0
     - 632,826 (A), 630,034 (B)
     - `s18 <s18-release-2.2-pad-trim.rst>`_
   * - s19
     - b4f2dfb
     - sign-off of release 2.2's layouts in both revisions
     - +1.463 (A), +1.410 (B) func
     - 0
     - +0.088 (A), +0.066 (B) (ff)
     -
     - 0
     - 632,826 (A), 630,034 (B)
     - `s19 <s19-signoff-release-2.2.rst>`_
   * - r08
     - 50bca90
     - release 2.2 by ``make signoff``: both revisions at 75 MHz with
       ``--release``, every own check, the gate-level tests
     - +1.463 (A), +1.410 (B) func
     - 0
     - +0.088 (A), +0.066 (B) (ff)
     -
     - 0
     - 632,826 (A), 630,034 (B)
     - `r08 <r08-release-2.2.rst>`_
   * - v09
     - 50bca90
     - write order test of release 2.2 with the reset 6 ns later at the
       push's flops, 16 runs
     -
     -
     -
     -
     -
     -
     - `v09 <v09-write-order-late-reset.rst>`_
