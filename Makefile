# aclr_sem build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
TOP := aclr_sem
REVISION ?= A

# The 83.3 MHz grade builds either revision from the grade's own copy of the RTL and its own constraints, in a
# folder of its own (grade/grade.mk)
GRADE ?=
ifeq ($(GRADE),)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/$(TOP)
else ifeq ($(GRADE),83mhz)
include grade/vars.mk
else
$(error GRADE must be empty or 83mhz, not $(GRADE))
endif
FUNC_SDC := $(CONSTRAINTS).func.sdc

# Constraints of the own checks and hand-off views of a finished layout, and the folder of their reports: those of
# the layout's own clock, unless a grade names another (CLOCK)
CHECK_CONSTRAINTS ?= $(CONSTRAINTS)
CHECK_FUNC_SDC := $(CHECK_CONSTRAINTS).func.sdc
CHECK_SUFFIX ?=

# Revision A has the full outline, revision B the outline less the south strip, built in a folder of its own
ifeq ($(REVISION),A)
BUILD ?= build/flow
IMAGES := doc/images
else ifeq ($(REVISION),B)
BUILD ?= build/flow_b
IMAGES := $(BUILD)/images
else
$(error REVISION must be A or B, not $(REVISION))
endif
ifneq ($(GRADE),)
IMAGES := $(BUILD)/images
endif
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
CHECK_REPORTS := $(REPORTS)$(CHECK_SUFFIX)
VIEWS := $(BUILD)/views
RUN_ID := $(shell date +%Y%m%d-%H%M%S)
LOGS := $(BUILD)/logs/$(RUN_ID)

KIT_SC := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(VIEWS)/$(master)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(VIEWS)/$(master).lef)
SLOW_LIB := $(KIT_SC)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

FINAL := $(BUILD)/final
FAST_LIB := $(KIT_SC)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

OPENROAD ?= openroad
IMAGE := $(IMAGES)/$(TOP)_placed.png
ROUTED_IMAGE := $(IMAGES)/$(TOP).png

include tools/tools.mk

.PHONY: all synth floorplan place check-floorplan check-floorplan-test image cts route eco gds final equiv clean-flow
.PHONY: clock-report utilization scan-sim xcheck power-sources

all: place check-floorplan

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/5_pins.odb
place: $(RESULTS)/8_detail_place.odb
cts: $(RESULTS)/9_cts.odb
route: $(RESULTS)/11_detail_route.odb
eco: $(RESULTS)/13_eco_slew.odb
gds: $(FINAL)/$(TOP).gds
final: gds $(ROUTED_IMAGE)
image: $(IMAGE)

# Model, testbench, unit tests and continuous integration
include mk/test.mk
include mk/views.mk

# Content sums: a stage runs again when the contents of its inputs change, not their dates.
# The sum file is rewritten only when the sum differs, so make sees a newer prerequisite only then.
FORCE:
define content_sum
	@mkdir -p $(dir $@)
	@{ $(or $(2),true); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $(basename $@))"; fi
endef

# Run one stage, with its log and its wall time
define run_stage
	@mkdir -p $(LOGS) $(RESULTS) $(REPORTS)
	@ln -sfn $(RUN_ID) $(BUILD)/logs/latest
	@echo "stage $(1): log in $(LOGS)/$(1).log"
	@start=$$(date +%s.%N); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -20 $(LOGS)/$(1).log; echo "stage $(1) failed" >&2; exit 1; fi; \
	end=$$(date +%s.%N); \
	printf "%s\t%.1f\n" $(1) $$(awk "BEGIN { print $$end - $$start }") >> $(LOGS)/runtime.tsv; \
	printf "stage %s: %.1f s\n" $(1) $$(awk "BEGIN { print $$end - $$start }")
endef

LAYOUT_ENV = FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) FLOW_VIEWS=$(VIEWS) FLOW_FINAL=$(FINAL) THREADS=$(THREADS) LAYOUT_HOOK=$(LAYOUT_HOOK) $(GRADE_LAYOUT_ENV)
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(SRAM_LIBS) $(SRAM_LEFS) $(LAYOUT_HOOK) $(GRADE_FLOW_COMMON)

# Run-time SRAM views
$(STAMPS)/views.sum: flow/sram_views.py FORCE
	$(call content_sum,flow/sram_views.py $(foreach master,$(SRAM_MASTERS),$(KIT_SRAM)/lib/$(master)_TT_1p8V_25C.lib $(KIT_SRAM)/lef/$(master).lef))
$(SRAM_LIBS) $(SRAM_LEFS) &: $(STAMPS)/views.sum
	python3 flow/sram_views.py $(KIT_SRAM) $(VIEWS)

# Synthesis
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_OUT=$(RESULTS)/1_synth.v SYNTH_REPORTS=$(REPORTS) SYNTH_STAGES=$(RESULTS)/1_synth.stages \
  SYNTH_SYNCHRONIZERS=$(RESULTS)/1_synth.synchronizers.txt THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
  SYNTH_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
  SYNTH_DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_0$(GRADE_SYNTH_DONT_USE)" \
  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC)

$(STAMPS)/synth.sum: $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call content_sum,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(SLOW_LIB) $(SRAM_LIBS),$(SYNTH_VERSION); echo effort $(SYNTH_EFFORT)$(GRADE_SYNTH_DONT_USE))
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	$(call run_stage,1_synth,$(SYNTH_ENV) $(SYNTH_COMMAND))

# Layout stages, each from the checkpoint before it; the clock tree starts from detailed placement, or from the
# stage that a grade puts after it
CTS_INPUT ?= 8_detail_place
define layout_stage
$(STAMPS)/$(2).sum: $(3) FORCE
	$$(call content_sum,$(3) flow/$(2).tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(RESULTS)/$(1)_$(2).odb: $(STAMPS)/$(2).sum
	$$(call run_stage,$(1)_$(2),$(LAYOUT_ENV) $(LAYOUT_COMMAND) flow/$(2).tcl)
endef

# A grade lays out both revisions from its own synthesis, as revision A is laid out
ifneq ($(GRADE)$(filter A,$(REVISION)),)
$(eval $(call layout_stage,2,floorplan,$(RESULTS)/1_synth.v))
$(eval $(call layout_stage,3,scan_swap,$(RESULTS)/2_floorplan.odb))
$(eval $(call layout_stage,4,pdn,$(RESULTS)/3_scan_swap.odb))
$(eval $(call layout_stage,5,pins,$(RESULTS)/4_pdn.odb))
$(eval $(call layout_stage,6,global_place,$(RESULTS)/5_pins.odb))
$(eval $(call layout_stage,7,scan_stitch,$(RESULTS)/6_global_place.odb $(RESULTS)/1_synth.synchronizers.txt))
else
include mk/revision.mk
endif
$(eval $(call layout_stage,8,detail_place,$(RESULTS)/7_scan_stitch.odb))
$(eval $(call layout_stage,9,cts,$(RESULTS)/$(CTS_INPUT).odb $(FAST_LIB)))
$(eval $(call layout_stage,10,global_route,$(RESULTS)/9_cts.odb))
$(eval $(call layout_stage,11,detail_route,$(RESULTS)/10_global_route.odb))
$(eval $(call layout_stage,12,eco_hold,$(RESULTS)/11_detail_route.odb flow/eco.tcl $(FAST_LIB)))
$(eval $(call layout_stage,13,eco_slew,$(RESULTS)/12_eco_hold.odb flow/eco.tcl))

# Final views and timing on extracted wires
$(STAMPS)/final.sum: $(RESULTS)/13_eco_slew.odb FORCE
	$(call content_sum,$(RESULTS)/13_eco_slew.odb flow/final.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(FINAL)/$(TOP).def $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).v &: $(STAMPS)/final.sum
	$(call run_stage,14_final,$(LAYOUT_ENV) $(LAYOUT_COMMAND) flow/final.tcl)

# GDS: the final DEF streamed with the kit's cell layouts and the SRAM layouts
KIT_GDS := $(KIT_SC)/gds/sky130_fd_sc_hd.gds $(foreach master,$(SRAM_MASTERS),$(KIT_SRAM)/gds/$(master).gds)
GDS_ENV = GDS_DEF=$(FINAL)/$(TOP).def GDS_OUT=$@ GDS_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
  GDS_CELLS="$(KIT_GDS)" GDS_LAYER_MAP=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/def2gds.py
	$(call run_stage,15_gds,$(GDS_ENV) python3 flow/def2gds.py)

# Picture of the routed layout, small enough for a README
$(ROUTED_IMAGE): $(FINAL)/$(TOP).def flow/image.tcl
	@mkdir -p $(dir $@)
	FLOW_VIEWS=$(VIEWS) IMAGE_DEF=$(FINAL)/$(TOP).def IMAGE_PNG=$@ IMAGE_RESOLUTION=3.0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(BUILD)/image_routed.log 2>&1

$(RESULTS)/1_synth.synchronizers.txt: $(RESULTS)/1_synth.v

# Checks of the placed design against the floorplan and scan targets
check-floorplan: $(RESULTS)/8_detail_place.odb
	CHECK_DEF=$(RESULTS)/8_detail_place.def CHECK_SYNCHRONIZERS=$(RESULTS)/1_synth.synchronizers.txt FLOW_VIEWS=$(VIEWS) \
	  $(GRADE_LAYOUT_ENV) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.txt 2>&1 || { grep "^FAIL" $(REPORTS)/check_floorplan.txt; exit 1; }
	@grep "^check_floorplan:" $(REPORTS)/check_floorplan.txt

check-floorplan-test: $(RESULTS)/8_detail_place.odb
	BUILD=$(BUILD) FLOW_VIEWS=$(VIEWS) OPENROAD=$(OPENROAD) $(GRADE_LAYOUT_ENV) bash scripts/check_floorplan_test.sh \
	  $(RESULTS)/8_detail_place.def

# Picture of the placed layout
$(IMAGE): $(RESULTS)/8_detail_place.odb flow/image.tcl
	@mkdir -p $(dir $@)
	FLOW_VIEWS=$(VIEWS) IMAGE_DEF=$(RESULTS)/8_detail_place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2.5 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(BUILD)/image.log 2>&1

# Own checks of the final layout and netlist
FINAL_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

clock-report: $(FINAL)/$(TOP).def
	@mkdir -p $(CHECK_REPORTS)
	OPENROAD=$(OPENROAD) python3 scripts/clock_report.py $< --views $(VIEWS) --out $(CHECK_REPORTS)/clock_report.txt

utilization: $(FINAL)/$(TOP).def
	@mkdir -p $(REPORTS)
	python3 scripts/utilization.py $< $(FINAL_LEFS) --out $(REPORTS)/utilization.txt

scan-sim: $(FINAL)/$(TOP).v
	python3 scripts/scan_shift_sim.py $< $(RESULTS)/7_scan_chains.txt --work $(BUILD)/scan_shift --threads 2

xcheck: $(FINAL)/$(TOP).v
	$(XCHECK_COMMAND) $< $(BUILD)/xcheck

# Every path from an SRAM's read data against the specification's read allowance, on the final layout with its
# extracted wires at the slow corner, in the functional mode of the check's constraints; and the check's own test,
# which needs a layout that passes
SRAM_READ_DIR := $(CHECK_REPORTS)/sram_read
SRAM_READS := $(SRAM_READ_DIR)/sram_reads.tsv
SRAM_READ_INPUTS := $(FINAL)/$(TOP).odb $(REPORTS)/14_final.slow.spef scripts/sram_read_timing.tcl $(CHECK_FUNC_SDC) \
  $(FLOW_COMMON)
$(SRAM_READ_DIR)/inputs.sum: FORCE
	$(call content_sum,$(SRAM_READ_INPUTS),$(LAYOUT_VERSION))
$(SRAM_READS): $(SRAM_READ_DIR)/inputs.sum
	$(LAYOUT_ENV) TIMING_ODB=$(FINAL)/$(TOP).odb TIMING_SPEF=$(REPORTS)/14_final.slow.spef TIMING_SDC=$(CHECK_FUNC_SDC) \
	  TIMING_OUT=$(SRAM_READ_DIR) $(LAYOUT_COMMAND) scripts/sram_read_timing.tcl > $(SRAM_READ_DIR)/timing.log 2>&1 \
	  || { tail -5 $(SRAM_READ_DIR)/timing.log; rm -f $@; exit 1; }

.PHONY: sram-read-check sram-read-check-test
sram-read-check: $(SRAM_READS)
	python3 scripts/sram_read_check.py $(SRAM_READS) --out $(CHECK_REPORTS)/sram_read_check.txt

sram-read-check-test: $(SRAM_READS)
	bash scripts/sram_read_check_test.sh $(SRAM_READS) $(CHECK_REPORTS)/sram_read_check_test

# Every register that captures an SRAM's read data against the SRAM's next rising edge, on the final layout with its
# extracted wires at ss and at ff, each corner in a session of its own; and the check's own test
SRAM_HOLD_DIR := $(CHECK_REPORTS)/sram_hold
SRAM_HOLD_CORNERS := slow fast
SRAM_HOLDS := $(foreach corner,$(SRAM_HOLD_CORNERS),$(SRAM_HOLD_DIR)/$(corner)/sram_holds.tsv)
$(SRAM_HOLD_DIR)/%/inputs.sum: FORCE
	$(call content_sum,$(FINAL)/$(TOP).odb $(REPORTS)/14_final.$*.spef scripts/sram_hold_timing.tcl $(CHECK_FUNC_SDC) \
	  $(FLOW_COMMON),$(LAYOUT_VERSION))
$(SRAM_HOLD_DIR)/%/sram_holds.tsv: $(SRAM_HOLD_DIR)/%/inputs.sum
	$(LAYOUT_ENV) TIMING_ODB=$(FINAL)/$(TOP).odb TIMING_SPEF=$(REPORTS)/14_final.$*.spef TIMING_SDC=$(CHECK_FUNC_SDC) \
	  TIMING_CORNER=$* TIMING_OUT=$(SRAM_HOLD_DIR)/$* $(LAYOUT_COMMAND) scripts/sram_hold_timing.tcl \
	  > $(SRAM_HOLD_DIR)/$*/timing.log 2>&1 || { tail -5 $(SRAM_HOLD_DIR)/$*/timing.log; rm -f $@; exit 1; }

.PHONY: sram-hold-check sram-hold-check-test
sram-hold-check: $(SRAM_HOLDS)
	python3 scripts/sram_hold_check.py $(SRAM_HOLDS) --out $(CHECK_REPORTS)/sram_hold_check.txt

sram-hold-check-test: $(SRAM_HOLDS)
	bash scripts/sram_hold_check_test.sh $(CHECK_REPORTS)/sram_hold_check_test $(SRAM_HOLDS)

# Equivalence of the last netlist through global placement, after scan stitching, with the RTL
$(RESULTS)/7_scan_stitch.v: $(RESULTS)/7_scan_stitch.odb flow/write_netlist.tcl
	$(call run_stage,7_scan_stitch_netlist,$(LAYOUT_ENV) NETLIST_STAGE=7_scan_stitch $(LAYOUT_COMMAND) flow/write_netlist.tcl)

equiv: $(RESULTS)/7_scan_stitch.v $(RESULTS)/1_synth.v
	$(call run_stage,equiv,$(EQUIV_COMMAND) $(RESULTS)/7_scan_stitch.v $(RESULTS)/1_synth.stages $(BUILD)/equiv "$(SLOW_LIB) $(SRAM_LIBS)" $(RTL_FILES))

# Release 1.0: the whole flow from a clean build to GDS, the sign-off run and the own checks; every check runs, and
# any failure fails the target at the end
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_ARGS ?=
OWN_CHECKS ?= clock-report utilization scan-sim xcheck equiv check-floorplan views-check
.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) clean-flow
	$(MAKE) final THREADS=$(THREADS)
	$(MAKE) power-sources
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-1.0: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff-1.0: all passed"

# Feed points of the IR analysis, from the final DEF's met5 straps; the file is committed with the layout it fits
POWER_SOURCES ?= signoff/$(TOP).power.toml
power-sources: $(FINAL)/$(TOP).gds scripts/power_sources.py
	python3 scripts/power_sources.py $(FINAL)/$(TOP).def $(POWER_SOURCES)

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(STAMPS) $(VIEWS) $(FINAL)

# The ECOs of releases 1.1, 1.2 and 1.3, which a grade's own make leaves out
ifeq ($(GRADE),)
include eco/ring_reset/eco.mk
include eco/fifo_order/eco.mk
include eco/spares/eco.mk
endif

# The 83.3 MHz grade
include grade/grade.mk
