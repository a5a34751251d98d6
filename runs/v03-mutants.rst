=====================================================
v03: gated clocks in the unit tests and the FMA proof
=====================================================

``signoff run signoff/aclr_sem.toml --only bench,coverage,mutants --out
build/signoff/mut_h2 -j 4`` on the RTL of commit 1ce606c, with the
testbench of commit c8ef123.

Report lines::

   PASS  bench        16 of 16 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 531 s
   lines      99.778 % (at least 90), 1351 of 1354 covered
   branches   98.88 % (at least 90), 706 of 714 covered
   all        90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control    95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   note: survivor 13 (all): rtl/aclr_fft.sv:104: u_framer.in_valid stuck at 1 in 'in_valid | (drain_count != '0)', in the logic of u_fft.unit_enable
   note: survivor 108 (control): rtl/aclr_framer.sv:113: u_framer.in_valid stuck at 0 in 'arm | armed | read_active | capture_valid | sample_valid | product_valid | in_valid', in the logic of u_framer.unit_enable

The other two survivors are mutants 0 and 29. ``make bench`` passes all
twelve runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - v02
     - v03
   * - Mutants, all
     - 27 of 30 (90 %)
     - 27 of 30 (90 %)
   * - Mutants, control
     - 19 of 20 (95 %)
     - 19 of 20 (95 %)
   * - Lines
     - 99.778 %
     - 99.778 %
   * - Branches
     - 98.880 %
     - 98.88 %
   * - Survivors at sign-off
     - 4
     - 4

Clock gates
===========

Mutant 13 keeps the FFT clock running while the FFT is idle. Mutant 108
lets the framer clock stop while the framer's ``in_valid`` is still high,
so ``in_valid`` stays high until the next arm and the FFT clock runs
through the mapper, readout and idle phases. Neither changes a port of
``aclr_sem``, and the top-level testbench may observe only the ports of
``dut`` (the bench rule of sign-off), so both survive there.

The unit tests of the FFT and the framer now check the rule of *aclr_sem
specification*, section Units and pipeline: a unit's clock runs while the
unit has work, including the cycles its pipeline needs to drain, and not
otherwise. Each bench counts the rising edges of ``dut.u_clock_gate.gclk``
and judges every cycle after reset. An edge in a cycle without work, or a
cycle with work and no edge, is an error, and so is a run that watched no
cycle of either kind.

- The FFT has work while ``in_valid`` is high and for the latency of
  N + log2 N + 6 cycles after it, in which the last sample becomes the last
  bin. The empty slots of the plan and the end of the run give the idle
  cycles.
- The framer has work from ``arm`` through ``disarm`` and while its
  ``in_valid`` is high. The three cycles after a disarm are not judged,
  because a frame launched in the cycle before the disarm reaches
  ``in_valid`` five cycles after its launch.

On the RTL both counts match the rule in every cycle. The runs are as long
as before and take the same time.

.. list-table::
   :header-rows: 1

   * - Unit test, N = 256
     - Gated edges
     - Cycles with work
     - Cycles without work
   * - FFT (framer delay 0)
     - 9,528
     - 9,528
     - 3,797
   * - Framer
     - 12,145
     - 12,145
     - 1,939

The checks were seen to fail on copies of the RTL that
``scripts/mutant_proof.sh copies build/mut_h2/proofs`` writes. The FFT
test takes a copy with ``make -C tests/unit/fft BUILD=DIR RTL_COPIES=FILE``
and the framer test with ``python3 tests/unit/framer/run_framer.py --build
DIR --source FILE``. Both sizes failed for every copy.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - First error at N = 256
   * - fft_gate
     - FFT enable always 1 (mutant 13)
     - the unit clock ran in cycle 5 with no sample in the pipeline (3,797
       such cycles, no data error)
   * - fft_short
     - FFT gate shut one cycle before the last bin
     - the unit clock stopped in cycle 3346 with a sample in the pipeline
       (4 such cycles, then data errors)
   * - framer_gate
     - framer enable without ``in_valid`` (mutant 108)
     - the unit clock stopped in 1790 cycles with work, the first at cycle
       7168
   * - framer_open
     - framer enable always 1
     - the unit clock ran in 1939 cycles without work, the first at cycle 5

Mutant 13 was already caught by the FFT test's former end-of-run check
(the unit clock still runs 782 cycles after the last frame), which the new
check replaces. Mutant 108 also fails the framer test's frame check (frame
at cycle 6912 is not 256 consecutive cycles), because ``in_valid`` stays
high after the frame. Sign-off runs only the top-level testbench, so the
unit tests do not change its figures.

FMA sticky count
================

Mutant 0 makes ``trail_b`` one too small when the lowest set bit of
``sig_b`` is bit 17, because level 1, group 7 of ``u_trail_b`` counts 0
instead of 1. ``sticky_p`` then differs only when ``shift_p`` equals the
true count plus 3, which puts the product's lowest set bit on bit 0 of
``aligned_p``. That bit is ORed with the sticky bit, so ``a1_y`` does not
change.

The equivalence tool ended without an answer on this job after about six
minutes in both modes tried (``tools/mutant_equiv.sh``), because
``m1_trail`` differs from the RTL's and is only hidden two stages later.
The open tools prove it instead. ``make mutant-proofs
MUTANT_PROOF_DIR=build/mut_h2/proofs`` builds a miter of ``aclr_fma`` and
the mutated copy and runs a PDR proof from a start of zeros::

   mutant_proof: fma_trail: PASS (exit 0)
   mutant_proof: fma_trail_high: FAIL (exit 2)
   mutant_proof: fma_trail is equivalent to the RTL, and fma_trail_high was refuted

The proof of fma_trail took 45 s. The same target checks that the proof
can fail: fma_trail_high forces the same group to 1, so the count is one
too large and a single shifted-out bit loses its sticky bit. Its
counterexample is found at step 5, after the four pipeline stages. The
sign-off check still lists mutant 0 as a survivor, because its own proof
gives up after a minute.

Survivors
=========

- Mutant 0, the FMA sticky count: equivalent, by the proof above.
- Mutants 13 and 108, the FFT and framer clock-gate enables: caught by the
  unit tests, as above.
- Mutant 29, the saturation of the last stage's rotated imaginary sum: it
  differs only for an upper imaginary part of 32767 with a lower real part
  of -32768. In a rotated cycle the lower input of stage 8 is a stage-7
  difference read back from ``u_delay_lo``, and a difference is at least
  -32767. The value passes through the delay memory, whose read port is an
  input of ``aclr_fft``, so no proof on the unit can show this, and the
  sign-off proof cuts the memory out too. It stays listed.

Lines and branches still missed are those of v02.

Not run
=======

``make bench-n128`` and the four-state run of the bench were not repeated,
because the testbench is that of commit c8ef123. The mutated copies of the
FFT stopped after the first failing run of each size, so the run with the
framer delayed by 3 cycles was not made on them. Mutant 29 has no proof.
