# The 83.3 MHz grade: clk at 12.0 ns, a new layout of each revision from the grade's synthesis, in the outline,
# signal pins, pin order and met5 straps of that revision's release 1.3 layout

GRADE_BUILD ?= build/grade
GRADE_STAMPS := $(GRADE_BUILD)/stamps
GRADE_SOURCE_RTL := build/eco/fifo_order/rtl
GRADE_RTL_NAMES := $(notdir $(sort $(wildcard rtl/*.sv)))

# Spare groups as in release 1.3: the same contents and goal. They are planned before the clock tree, which then puts
# leaf buffers at the SRAM clock pins, and the repairs add buffers at the SRAM inputs and on long nets, anywhere on
# the rows: planned over the logic alone, cells of the tree, of antenna repair and of timing repair ended up to 369 um
# from a group (run f02). So the plan covers every 10 um bin on a row, not only those that hold logic, at 225 um: with
# a bin's 10 um and the 15 um that the spare stage allows for legalization, any cell placed later lies within 250 um
# of a group.
GRADE_SPARE_CONTENTS := conb_1,inv_2,inv_4,buf_4,nand2_2,nor2_2,a21oi_2,o21ai_2,mux2_2,xor2_2,dfxtp_1,dfrtp_1
GRADE_SPARE_RADIUS := 225
GRADE_SPARE_LIMIT := 250

# Own checks of a grade layout, beside the sign-off command; revision B's also compare its pins with revision A's grade
GRADE_OWN_CHECKS := clock-report utilization scan-sim xcheck equiv check-floorplan views-check sram-read-check \
  sram-read-check-test sram-hold-check sram-hold-check-test spare-distance compare-pins-release compare-pins-release-test

# Make of one revision of the grade, and the same for a check, which takes the built layout as it stands
grade_make = $(MAKE) GRADE=83mhz REVISION=$(1)
grade_folder = $(GRADE_BUILD)/$(if $(filter B,$(1)),b,a)
grade_check_make = $(call grade_make,$(1)) -o $(grade_folder)/final/$(TOP).def -o $(grade_folder)/final/$(TOP).v \
  -o $(grade_folder)/final/$(TOP).odb -o $(grade_folder)/final/$(TOP).gds -o $(grade_folder)/results/1_synth.v \
  -o $(grade_folder)/results/7_scan_stitch.odb -o $(grade_folder)/results/8_detail_place.odb

ifeq ($(GRADE),)
.PHONY: grade grade-a grade-b grade-rtl grade-bench grade-gap grade-sram-read-1.3 grade-views grade-checks-a grade-checks-b \
  grade-views-75mhz grade-checks-75mhz-a grade-checks-75mhz-b grade-latency signoff \
  grade-signoff grade-early

# Both revisions' layouts to GDS, each after the release 1.3 layout of its revision, and the picture of revision A's
# routed grade layout for the documents, drawn by the flow's picture rule
GRADE_IMAGE := doc/images/$(TOP)_75mhz.png
grade: grade-a grade-b
grade-a:
	$(MAKE) eco-spare-a
	$(call grade_make,A) floorplan-capture-check
	$(call grade_make,A) final
	cp $(GRADE_BUILD)/a/images/$(TOP).png $(GRADE_IMAGE)
grade-b:
	$(MAKE) eco-spare-b
	$(call grade_make,B) floorplan-capture-check
	$(call grade_make,B) final

# The grade's RTL, and the testbench on it at 12.0 ns
grade-rtl:
	$(call grade_make,A) grade-rtl-files
grade-bench: grade-rtl
	bash grade/run_bench.sh

# The gap: release 1.3's routed layouts timed at 12.0 ns, in func at ss with their extracted wires, by unit, by
# class of path and by SRAM read; and the read allowance check on release 1.3's layouts at their own 13.333 ns
GRADE_GAP_ENV = FLOW_RESULTS=$(GRADE_BUILD)/gap_$(1) FLOW_REPORTS=$(GRADE_BUILD)/gap_$(1) FLOW_VIEWS=build/eco/spares/$(1)/views \
  THREADS=$(THREADS) LAYOUT_HOOK=$(LAYOUT_HOOK) TIMING_ODB=build/eco/spares/$(1)/final/$(TOP).odb \
  TIMING_SPEF=build/eco/spares/$(1)/reports/14_final.slow.spef
grade-gap: eco-spare
	@set -o pipefail; for rev in a b; do \
	  mkdir -p $(GRADE_BUILD)/gap_$$rev; \
	  $(call GRADE_GAP_ENV,$$rev) TIMING_SDC=constraints/$(TOP)_83mhz.func.sdc TIMING_OUT=$(GRADE_BUILD)/gap_$$rev \
	    $(LAYOUT_COMMAND) scripts/sram_read_timing.tcl > $(GRADE_BUILD)/gap_$$rev/timing.log 2>&1 \
	    || { tail -5 $(GRADE_BUILD)/gap_$$rev/timing.log; exit 1; }; \
	  echo "grade-gap: release 1.3 revision $$rev at 12.0 ns"; \
	  grep "^timing:" $(GRADE_BUILD)/gap_$$rev/timing.log; \
	  head -12 $(GRADE_BUILD)/gap_$$rev/gap.classes.tsv; \
	  python3 scripts/sram_read_check.py $(GRADE_BUILD)/gap_$$rev/sram_reads.tsv --out $(GRADE_BUILD)/gap_$$rev/sram_read_check.txt \
	    | tail -1 || true; \
	done
grade-sram-read-1.3: eco-spare
	@set -o pipefail; failed=""; \
	for rev in a b; do \
	  mkdir -p $(GRADE_BUILD)/release_1.3_$$rev; \
	  $(call GRADE_GAP_ENV,$$rev) TIMING_SDC=constraints/$(TOP).func.sdc TIMING_OUT=$(GRADE_BUILD)/release_1.3_$$rev \
	    $(LAYOUT_COMMAND) scripts/sram_read_timing.tcl > $(GRADE_BUILD)/release_1.3_$$rev/timing.log 2>&1 \
	    || { tail -5 $(GRADE_BUILD)/release_1.3_$$rev/timing.log; exit 1; }; \
	  python3 scripts/sram_read_check.py $(GRADE_BUILD)/release_1.3_$$rev/sram_reads.tsv \
	    --out $(GRADE_BUILD)/release_1.3_$$rev/sram_read_check.txt | tail -4 || failed="$$failed $$rev"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-sram-read-1.3: release 1.3 misses the read allowance in:$$failed" >&2; exit 1; fi

# Scope of the read allowance miss: every released layout of releases 1.0 to 1.3 timed at 13.333 ns and at 12.0 ns,
# and the fastest clk at which each keeps the allowance, with and without the margin
SCOPE_BUILD := $(GRADE_BUILD)/read_scope
SCOPE_LAYOUTS := 1.0_a:build/flow 1.0_b:build/flow_b 1.1_a:build/eco/ring_reset/a 1.1_b:build/eco/ring_reset/b \
  1.2_a:build/eco/fifo_order/a 1.2_b:build/eco/fifo_order/b 1.3_a:build/eco/spares/a 1.3_b:build/eco/spares/b
SCOPE_CLOCKS := 75mhz:constraints/$(TOP).func.sdc 83mhz:constraints/$(TOP)_83mhz.func.sdc
.PHONY: release-read-scope
release-read-scope: eco-spare
	@set -o pipefail; failed=""; \
	for layout in $(SCOPE_LAYOUTS); do \
	  name=$${layout%%:*}; folder=$${layout#*:}; \
	  for clock in $(SCOPE_CLOCKS); do \
	    out=$(SCOPE_BUILD)/$${name}_$${clock%%:*}; mkdir -p $$out; \
	    echo "release-read-scope: release $$name at $${clock%%:*}"; \
	    FLOW_RESULTS=$$out FLOW_REPORTS=$$out FLOW_VIEWS=$$folder/views THREADS=$(THREADS) LAYOUT_HOOK=$(LAYOUT_HOOK) \
	      TIMING_ODB=$$folder/final/$(TOP).odb TIMING_SPEF=$$folder/reports/14_final.slow.spef TIMING_SDC=$${clock#*:} \
	      TIMING_OUT=$$out $(LAYOUT_COMMAND) scripts/sram_read_timing.tcl > $$out/timing.log 2>&1 \
	      || { tail -5 $$out/timing.log; failed="$$failed $${name}_$${clock%%:*}"; continue; }; \
	    python3 scripts/sram_read_check.py $$out/sram_reads.tsv --out $$out/sram_read_check.txt | tail -1 || true; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "release-read-scope: timing failed:$$failed" >&2; exit 1; fi
	python3 scripts/sram_read_scope.py $(foreach layout,$(SCOPE_LAYOUTS),$(word 1,$(subst :, ,$(layout))):$(SCOPE_BUILD)/$(word 1,$(subst :, ,$(layout)))_75mhz/sram_reads.tsv:$(SCOPE_BUILD)/$(word 1,$(subst :, ,$(layout)))_83mhz/sram_reads.tsv) \
	  --out $(SCOPE_BUILD)/scope.tsv
	bash scripts/sram_read_scope_test.sh $(SCOPE_BUILD)/1.3_a_75mhz/sram_reads.tsv $(SCOPE_BUILD)/1.3_a_83mhz/sram_reads.tsv \
	  $(SCOPE_BUILD)/test

# Hand-off views and own checks of each revision's grade layout
grade-views: grade
	$(call grade_check_make,A) views
	$(call grade_check_make,B) views
grade-checks-a: grade-a
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(call grade_check_make,A) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-checks-a: failed:$$failed" >&2; exit 1; fi; \
	echo "grade-checks-a: all passed"
grade-checks-b: grade-b grade-a
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS) compare-pins-grade-a compare-pins-grade-a-test; do \
	  $(call grade_check_make,B) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-checks-b: failed:$$failed" >&2; exit 1; fi; \
	echo "grade-checks-b: all passed"

# The grade from a clean build: release 1.3's layouts, both grade layouts, both sign-off configurations side by
# side at half the threads each, and meanwhile the bench at 12.0 ns and the own checks of both layouts; every check
# runs, and any failure fails the target at the end
GRADE_SIGNOFF_JOBS ?= 4
GRADE_SIGNOFF_ARGS ?=
grade-signoff:
	rm -rf $(GRADE_BUILD) build/signoff/83mhz_a build/signoff/83mhz_b
	$(MAKE) grade THREADS=$(THREADS)
	$(call grade_make,A) power-sources
	$(call grade_make,B) power-sources
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/$(TOP)_83mhz.toml --out build/signoff/83mhz_a -j $(GRADE_SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS) \
	  > build/signoff/83mhz_a.log 2>&1 & a=$$!; \
	signoff run signoff/$(TOP)_83mhz_revb.toml --out build/signoff/83mhz_b -j $(GRADE_SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS) \
	  > build/signoff/83mhz_b.log 2>&1 & b=$$!; \
	$(MAKE) grade-bench || failed="$$failed grade-bench"; \
	$(MAKE) grade-checks-a THREADS=2 || failed="$$failed checks-a"; \
	$(MAKE) grade-checks-b THREADS=2 || failed="$$failed checks-b"; \
	wait $$a || failed="$$failed sign-off-a"; \
	wait $$b || failed="$$failed sign-off-b"; \
	tail -n 1 build/signoff/83mhz_a.log build/signoff/83mhz_b.log; \
	if [ -n "$$failed" ]; then echo "make grade-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make grade-signoff: all passed"

# Release 2.1: release 2.0's layouts at the specification's 75 MHz. The checks that time the layout at a clock, and
# the views, run again with the releases' constraints into folders of their own; the others read no clock, and their
# results on the same files serve both clocks.
GRADE_OWN_CHECKS_75MHZ := $(GRADE_OWN_CHECKS)
grade-views-75mhz: grade
	$(call grade_check_make,A) CLOCK=75mhz views
	$(call grade_check_make,B) CLOCK=75mhz views
grade-checks-75mhz-a: grade-a
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS_75MHZ); do \
	  $(call grade_check_make,A) CLOCK=75mhz $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-checks-75mhz-a: failed:$$failed" >&2; exit 1; fi; \
	echo "grade-checks-75mhz-a: all passed"
grade-checks-75mhz-b: grade-b grade-a
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS_75MHZ) compare-pins-grade-a compare-pins-grade-a-test; do \
	  $(call grade_check_make,B) CLOCK=75mhz $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-checks-75mhz-b: failed:$$failed" >&2; exit 1; fi; \
	echo "grade-checks-75mhz-b: all passed"

# Clock latency of release 2.1's timing models against release 1.3's, at both corners and in both revisions
.PHONY: grade-latency
grade-latency: eco-spare-views grade-views-75mhz
	python3 scripts/model_latency.py \
	  $(foreach rev,a b,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,\
	  $(rev)_$(corner):build/eco/spares/$(rev)/handoff/$(TOP).$(corner).lib:$(GRADE_BUILD)/$(rev)/handoff_75mhz/$(TOP).$(corner).lib)) \
	  --out $(GRADE_BUILD)/model_latency.tsv

# The current release from a clean build: releases 1.0 to 1.3 and both layouts, the two sign-off configurations at
# 75 MHz side by side at GRADE_SIGNOFF_JOBS each, and meanwhile every own check of both layouts and the gate-level
# tests; every check runs, and the target ends with each configuration's verdict and the own checks that failed
RELEASE_CONFIGS_75MHZ := $(TOP)_75mhz $(TOP)_75mhz_revb
signoff:
	rm -rf $(GRADE_BUILD) $(addprefix build/signoff/,$(RELEASE_CONFIGS_75MHZ))
	$(MAKE) grade THREADS=$(THREADS)
	$(call grade_make,A) power-sources
	$(call grade_make,B) power-sources
	@mkdir -p build/signoff
	@failed=""; pids=""; \
	for config in $(RELEASE_CONFIGS_75MHZ); do \
	  signoff run signoff/$$config.toml --out build/signoff/$$config -j $(GRADE_SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS) \
	    > build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for check in grade-checks-75mhz-a grade-checks-75mhz-b grade-gatesim release-read-scope grade-latency; do \
	  $(MAKE) $$check THREADS=2 || failed="$$failed $$check"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for config in $(RELEASE_CONFIGS_75MHZ); do \
	  tail -n 1 build/signoff/$$config.log | grep -q "^SIGNOFF PASS" || failed="$$failed sign-off-$$config"; \
	  echo "make signoff: $$(tail -n 1 build/signoff/$$config.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff: all passed"

# For continuous integration: revision A of the current layout through detailed placement with the floorplan check
# and its test, the 75 MHz sign-off configuration's early checks on it, and equivalence of its stitched netlist with
# the shipped RTL, which its prerequisite has made
grade-early: grade-rtl
	$(call grade_make,A) -o $(GRADE_STAMPS)/rtl.sum place check-floorplan check-floorplan-test equiv early SIGNOFF_CONFIG=signoff/$(TOP)_75mhz.toml \
	  EARLY_OUT=build/signoff/early_75mhz_a

# Gate-level reset tests of the grade's layouts at 13.333 and 12.0 ns
include grade/gatesim.mk

else
# ---------------------------------------------------------------------------------------------------------------
# The grade's own make: the stage rules of the main Makefile, with the grade's RTL, constraints and settings

ifeq ($(REVISION),A)
SIGNOFF_CONFIG := signoff/$(TOP)_83mhz.toml
POWER_SOURCES := signoff/$(TOP)_83mhz.power.toml
else
SIGNOFF_CONFIG := signoff/$(TOP)_83mhz_revb.toml
POWER_SOURCES := signoff/$(TOP)_83mhz_revb.power.toml
endif
SIGNOFF_OUT := build/signoff/83mhz_$(GRADE_REV)
EARLY_OUT := build/signoff/early_83mhz_$(GRADE_REV)

OWN_CHECKS := $(GRADE_OWN_CHECKS)

.PHONY: grade-rtl-files spare-distance compare-pins-release compare-pins-release-test compare-pins-grade-a \
  compare-pins-grade-a-test
grade-rtl-files: $(RTL_FILES)

# The grade's copy of release 1.2's sources, which the releases' make patches from release 1.0's, with the grade's own
# patch on top: the FMA keeps an infinite addend
GRADE_RTL_PATCH := grade/rtl.patch
$(GRADE_STAMPS)/rtl.sum: FORCE
	$(MAKE) GRADE= REVISION=A BUILD=build/flow eco-order-rtl
	$(call content_sum,$(addprefix $(GRADE_SOURCE_RTL)/,$(GRADE_RTL_NAMES)) $(GRADE_RTL_PATCH))
$(RTL_FILES) &: $(GRADE_STAMPS)/rtl.sum
	rm -rf $(GRADE_BUILD)/rtl
	mkdir -p $(GRADE_BUILD)/rtl
	cp $(addprefix $(GRADE_SOURCE_RTL)/,$(GRADE_RTL_NAMES)) $(GRADE_BUILD)/rtl/
	patch --no-backup-if-mismatch -s -p1 -d $(GRADE_BUILD)/rtl < $(GRADE_RTL_PATCH)
	touch $(RTL_FILES)
$(STAMPS)/synth.sum: $(RTL_FILES)

# The release 1.3 layout whose outline the grade keeps, made by the releases' make
$(GRADE_RELEASE_DEF):
	$(MAKE) GRADE= REVISION=A BUILD=build/flow eco-spare-$(GRADE_REV)

# The floorplan that the stages read, captured from that layout: it must equal a new capture of the rebuilt layout,
# and the check must fail on a changed copy
.PHONY: floorplan-capture floorplan-capture-check floorplan-capture-check-test
FLOORPLAN_CAPTURE_NAME = release 1.3's final layout of revision $(REVISION)
floorplan-capture: $(GRADE_RELEASE_DEF)
	python3 scripts/capture_floorplan.py $< --name "$(FLOORPLAN_CAPTURE_NAME)" --out $(GRADE_FLOORPLAN_DEF)
floorplan-capture-check: $(GRADE_RELEASE_DEF)
	python3 scripts/capture_floorplan.py $< --name "$(FLOORPLAN_CAPTURE_NAME)" --check $(GRADE_FLOORPLAN_DEF)
floorplan-capture-check-test: $(GRADE_RELEASE_DEF)
	@mkdir -p $(BUILD)/floorplan_capture_test
	sed '0,/^    - rd_data\[0\] /s//    - rd_data[1] /' $(GRADE_FLOORPLAN_DEF) > $(BUILD)/floorplan_capture_test/pin_swapped.def
	@if cmp -s $(GRADE_FLOORPLAN_DEF) $(BUILD)/floorplan_capture_test/pin_swapped.def; then \
	  echo "floorplan-capture-check-test: the edit did not apply" >&2; exit 1; fi
	@if python3 scripts/capture_floorplan.py $< --name "$(FLOORPLAN_CAPTURE_NAME)" \
	  --check $(BUILD)/floorplan_capture_test/pin_swapped.def > $(BUILD)/floorplan_capture_test/check.log; then \
	  echo "floorplan-capture-check-test: the check passes a changed pin" >&2; exit 1; fi
	@tail -1 $(BUILD)/floorplan_capture_test/check.log
	@echo "floorplan-capture-check-test: fails on a changed pin, as it must"

# Spare groups, planned on the detailed placement and legalized before the clock tree
GRADE_SPARE_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
$(RESULTS)/8_spares.plan.tcl: $(RESULTS)/8_detail_place.odb scripts/spare_groups.py grade/grade.mk
	python3 scripts/spare_groups.py plan $(RESULTS)/8_detail_place.def --lef $(GRADE_SPARE_LEFS) \
	  --radius $(GRADE_SPARE_RADIUS) --cover-rows --max-groups 140 --plan $@ > $(REPORTS)/8_spares.plan.txt
$(STAMPS)/spares.sum: $(RESULTS)/8_spares.plan.tcl FORCE
	$(call content_sum,$(RESULTS)/8_detail_place.odb $(RESULTS)/8_spares.plan.tcl grade/spares.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(RESULTS)/8_spares.odb: $(STAMPS)/spares.sum
	$(call run_stage,8_spares,$(LAYOUT_ENV) SPARE_PLAN=$(RESULTS)/8_spares.plan.tcl $(LAYOUT_COMMAND) grade/spares.tcl)

# Every logic cell of the final layout within 250 um of a spare group, each group whole and tied
spare-distance: $(FINAL)/$(TOP).def
	@mkdir -p $(REPORTS)
	set -o pipefail; python3 scripts/spare_groups.py measure $< --lef $(GRADE_SPARE_LEFS) --limit $(GRADE_SPARE_LIMIT) \
	  --contents $(GRADE_SPARE_CONTENTS) | tee $(REPORTS)/spare_distance.txt

# The final DEF is release 2.0's, whose digest run r06 recorded: release 2.1 signs off these layouts unchanged. The
# GDS carries the time it was written, so it is not compared.
.PHONY: release-digest release-digest-test
RELEASE_DIGESTS := grade/release_2.0.md5
release-digest: $(FINAL)/$(TOP).def
	bash scripts/def_digest_check.sh $(RELEASE_DIGESTS) $(FINAL)/$(TOP).def $<
release-digest-test: $(FINAL)/$(TOP).def
	@mkdir -p $(BUILD)/release_digest_test
	cp $< $(BUILD)/release_digest_test/$(TOP).def
	echo "# changed" >> $(BUILD)/release_digest_test/$(TOP).def
	@if bash scripts/def_digest_check.sh $(RELEASE_DIGESTS) $(FINAL)/$(TOP).def $(BUILD)/release_digest_test/$(TOP).def; then \
	  echo "release-digest-test: the check passes a changed DEF" >&2; exit 1; fi
	@if bash scripts/def_digest_check.sh $(RELEASE_DIGESTS) $(BUILD)/none/$(TOP).def $<; then \
	  echo "release-digest-test: the check passes a DEF that has no released digest" >&2; exit 1; fi
	@echo "release-digest-test: fails on a changed DEF and on a missing digest, as it must"

# Every signal pin as in release 1.3's layout of the same revision, and the check's own test
compare-pins-release: $(FINAL)/$(TOP).def
	@mkdir -p $(REPORTS)
	python3 scripts/compare_pins.py --same-outline $(GRADE_RELEASE_DEF) $< --out $(REPORTS)/compare_pins_release.txt
compare-pins-release-test: $(FINAL)/$(TOP).def
	bash scripts/compare_pins_test.sh $(GRADE_RELEASE_DEF) $< $(BUILD)/compare_pins_release_test --same-outline

# Revision B's grade against revision A's grade on the edges that B keeps, and the check's own test
GRADE_A_DEF := $(GRADE_BUILD)/a/final/$(TOP).def
compare-pins-grade-a: $(FINAL)/$(TOP).def
	@mkdir -p $(REPORTS)
	python3 scripts/compare_pins.py $(GRADE_A_DEF) $< --out $(REPORTS)/compare_pins_grade_a.txt
compare-pins-grade-a-test: $(FINAL)/$(TOP).def
	bash scripts/compare_pins_test.sh $(GRADE_A_DEF) $< $(BUILD)/compare_pins_grade_a_test

endif
