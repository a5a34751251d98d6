=======================================================
v09: write order test of release 2.2 with a later reset
=======================================================

In release run r08 all 8 write order runs of revision A failed the test's
own condition: with the reset 4 ns (ss) and 2 ns (ff) later at the flops
that end a push, it reached them only 0.376 and 0.784 ns after the
response FIFO's write pointer, under the test's 1 ns. The test script
takes the added delay as ``EXTRA_NS``. The same 16 write order runs were
made again on release run r08's build (commit 50bca90), with 6 ns added
at both corners and the test's rule unchanged::

   EXTRA_NS=6.0 bash grade/gatesim/run_all.sh -j 3 --tests order build/grade OUT_DIR

The r08 runs with the default delays stay as they are, failing.

Results
=======

::

   grade gatesim: 717 s in total
   grade gatesim: 3 of 16 runs failed

The reset now reached the flops that end a push 2.376 ns (A, ss) and
4.784 ns (A, ff) after the response FIFO's write pointer, so revision A's
runs tested the late order. 13 runs pass. The 3 that fail are at 12.0 ns
with phase 10 (A at ss and ff, B at ff), on sweep D's rule that
CH_RANGE[1] keeps its old value (29, 40 and 26 cases), the rule that run
v08 found stricter than the specification, with no corrupt register and
no wrong word. No run reported a violation on entry 0 of either FIFO.

The default delays of the test (4 and 2 ns) are too small for revision
A of release 2.2, whose reset reaches the response FIFO's write pointer
3.62 ns (ss) after the flops that end a push. The test was not changed.
