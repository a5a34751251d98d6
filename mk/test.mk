# Verification and continuous integration targets

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8
UNIT_TESTS := fft framer power accum fma mapper ring readout seq regs

.PHONY: model cases cases-check bench bench-n128 bench-four-state unit $(addprefix unit-,$(UNIT_TESTS))
.PHONY: verify early ci mutant-proofs

# Reference model self-checks
model:
	$(PYTHON) model/test_model.py

# Test cases written by the model, and a check that the committed ones are current
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	@rm -rf build/cases-check && mkdir -p build/cases-check/tests
	@cp -r model build/cases-check/model
	$(PYTHON) build/cases-check/model/gen_cases.py > build/cases-check/gen.log
	@diff -r tests/cases build/cases-check/tests/cases > build/cases-check/diff.txt || \
	  { echo "cases-check: tests/cases differ from the model's output (build/cases-check/diff.txt)" >&2; exit 1; }
	@echo "cases-check: tests/cases are the model's output"

# Top-level testbench, every run, at the design's size and at 128 points, on the RTL that ships: release 1.2's
# sources with the grade's patch (make grade-rtl). The bench sets N in a copy of rtl/aclr_sem.sv, so the shipped top
# must equal it.
SHIPPED_RTL := build/grade/rtl
SHIPPED_SOURCES = $$(for file in $(SHIPPED_RTL)/*.sv; do [ "$$(basename $$file)" = $(TOP).sv ] || echo "--source $$file"; done)
.PHONY: shipped-top-check
shipped-top-check: grade-rtl
	@cmp rtl/$(TOP).sv $(SHIPPED_RTL)/$(TOP).sv || { echo "bench: the shipped top differs from rtl/$(TOP).sv" >&2; exit 1; }

bench: shipped-top-check
	bash tb/run_bench.sh --build build/bench_shipped $(SHIPPED_SOURCES)

bench-n128: shipped-top-check
	bash tb/run_bench.sh -GFFT_POINTS=128 --build build/bench_shipped $(SHIPPED_SOURCES)

bench-four-state: shipped-top-check
	bash tb/run_bench.sh --four-state --build build/bench_shipped $(SHIPPED_SOURCES)

# Unit tests
unit: $(addprefix unit-,$(UNIT_TESTS))
unit-fft:
	$(MAKE) -C tests/unit/fft
unit-framer:
	$(PYTHON) tests/unit/framer/run_framer.py
unit-power:
	$(PYTHON) tests/unit/power/run_power.py
unit-accum:
	$(PYTHON) tests/unit/accum/run_accum.py
unit-fma: grade-rtl
	$(PYTHON) tests/unit/fma/run.py --rtl $(SHIPPED_RTL)
unit-mapper:
	$(PYTHON) tests/unit/mapper/run.py
unit-ring:
	bash tests/unit/ring/run.sh
unit-readout:
	bash tests/unit/control/run_readout.sh
unit-seq:
	bash tests/unit/control/run_seq.sh
unit-regs:
	bash tests/unit/control/run_regs.sh

# Equivalence proof of the FMA mutant that no bench can catch, and its refuted counterpart
MUTANT_PROOF_DIR ?= build/mutant-proofs
mutant-proofs:
	bash scripts/mutant_proof.sh prove $(MUTANT_PROOF_DIR)

# Sign-off checks of the shipped sources: lock, design, bench, coverage and mutants
verify: grade-rtl
	$(SIGNOFF) run signoff/$(TOP)_75mhz.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/verify

# Constraints and taps of the placed design, in every mode and corner
EARLY_OUT ?= build/signoff/early
early: $(RESULTS)/8_detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/8_detail_place.def --out $(EARLY_OUT)

# Continuous integration, on the shipped sources: they are made first, and the checks then run side by side, each
# with its output kept together. The tests of releases 1.1 and 1.2 run in turn, since they share those releases'
# copies of the sources.
CI_JOBS ?= 6
.PHONY: ci-checks ci-eco
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-checks
	@echo "ci: every check passed"
ci-checks: model cases-check verify bench-n128 grade-early ci-eco
ci-eco: grade-rtl
	$(MAKE) $(CI_ECO_TESTS)
