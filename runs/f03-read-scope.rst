==============================================================
f03: SRAM read allowance of the layouts of releases 1.0 to 1.3
==============================================================

Run f01 found that release 1.3's layouts miss the specification's 3 ns
SRAM read allowance with its 0.3 ns margin at their own 13.333 ns. This
run times the final layouts of releases 1.0, 1.1, 1.2 and 1.3 of both
revisions the same way. The layouts were rebuilt in this session's build
by ``make grade`` at commit 4c369dc, and their final DEFs are
byte-identical to those of runs r01 to r05 (digests as in run r06).
``make release-read-scope`` (commit 98c7768) runs
scripts/sram_read_timing.tcl on each final database with the slow
corner's extracted wires, in func with the releases' constraints
(``clk`` at 13.333 ns) and again with the grade's (12.0 ns). Then
scripts/sram_read_scope.py derives the fastest ``clk`` of each layout
from the two tables.

The derivation
==============

The SRAMs give read data after the falling edge of their clock, and
every read path ends at a register or an SRAM input that samples on the
rising edge. A read path therefore has half a period, and its spare
changes by half of any change of period. The script checks this for
every path. Each of the 304 paths of every layout gained
0.6665 ns (within 2 ps of rounding) from 12.0 to 13.333 ns, so the rule
holds here, and the script fails any layout where it does not.

A layout keeps the allowance and margin down to the period
13.333 ns − 2 × (least spare), and the allowance alone down to
13.333 ns − 2 × (least spare + 0.3 ns).

Results
=======

Least spare over the allowance and margin at 13.333 ns, the paths short
of it, and the fastest ``clk`` that keeps the allowance with and without
the margin:

.. list-table::
   :header-rows: 1

   * - Release, revision
     - Paths short
     - Least spare
     - Worst path
     - With margin
     - Without margin
   * - 1.0 A
     - 8 of 304
     - -0.270 ns
     - ``u_coeff`` port 1 into ``u_mapper.weight[14]``
     - 72.1 MHz
     - 75.3 MHz
   * - 1.0 B
     - 7 of 304
     - -0.998 ns
     - ``u_coeff`` port 0 into ``u_regs.reply_data[28]``
     - 65.2 MHz
     - 67.9 MHz
   * - 1.1 A
     - 8 of 304
     - -0.270 ns
     - as in 1.0 A
     - 72.1 MHz
     - 75.3 MHz
   * - 1.1 B
     - 7 of 304
     - -0.996 ns
     - as in 1.0 B
     - 65.3 MHz
     - 67.9 MHz
   * - 1.2 A
     - 8 of 304
     - -0.270 ns
     - as in 1.0 A
     - 72.1 MHz
     - 75.3 MHz
   * - 1.2 B
     - 7 of 304
     - -0.996 ns
     - as in 1.0 B
     - 65.2 MHz
     - 67.9 MHz
   * - 1.3 A
     - 8 of 304
     - -0.270 ns
     - as in 1.0 A
     - 72.1 MHz
     - 75.3 MHz
   * - 1.3 B
     - 7 of 304
     - -0.996 ns
     - as in 1.0 B
     - 65.2 MHz
     - 67.9 MHz

The miss was there from release 1.0 and the ECOs did not change it: they
touched the ring stop, the write sides of its FIFOs and spare cells, not
the read paths. Revision A keeps the allowance itself at 75 MHz by
30 ps but not the margin, and revision B misses the allowance by up to
0.70 ns. Release 1.3's figures equal run f01's. At 12.0 ns the same
layouts have 110 or 111 (A) and 137 (B) paths short.

The scope script's own test (scripts/sram_read_scope_test.sh, run by the
same target on release 1.3 A's tables) passes the tables as timed and
fails a path that gains a whole period change, a path missing from one
table and a broken header::

   sram_read_scope_test: full_period: failed as expected (sram_read_scope: FAIL)
   sram_read_scope_test: missing_path: failed as expected (sram_read_scope: FAIL)
   sram_read_scope_test: header: failed as expected (sram_read_scope: FAIL)
   sram_read_scope_test: 4 passed, 0 failed

What followed
=============

These figures are the erratum of releases 1.0 to 1.3 in the release notes
and the integration notes. Release 2.1 puts the 75 MHz part on release
2.0's layouts, which keep the allowance and margin at 13.333 ns with
+0.948 ns (A) and +0.900 ns (B) to spare (run s14).
