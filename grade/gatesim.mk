# Gate-level reset tests of the grade's layouts

GRADE_GATESIM := $(GRADE_BUILD)/gatesim
GRADE_GATESIM_STAMPS := $(GRADE_GATESIM)/stamps
GRADE_GATESIM_LAYOUTS := a:A b:B
GRADE_GATESIM_CORNERS := slow fast
GRADE_GATESIM_JOBS ?= 1

# Routed delays of one layout at one corner, one corner a session, by the releases' script
GRADE_GATESIM_SDF_INPUTS := $(ECO_DIR)/sdf.tcl grade/gatesim/sdf_settings.tcl constraints/$(TOP)_83mhz.func.sdc \
  $(filter-out $(FUNC_SDC) $(SRAM_LIBS) $(SRAM_LEFS),$(FLOW_COMMON))
grade_gatesim_views = $(foreach master,$(SRAM_MASTERS),$(GRADE_BUILD)/$(1)/views/$(master).lef \
  $(GRADE_BUILD)/$(1)/views/$(master)_TT_1p8V_25C.lib)

define grade_gatesim_sdf
$(GRADE_GATESIM_STAMPS)/sdf_$(1)_$(3).sum: $(GRADE_BUILD)/$(1)/final/$(TOP).odb FORCE
	$$(call content_sum,$(GRADE_BUILD)/$(1)/final/$(TOP).odb $(call grade_gatesim_views,$(1)) $(GRADE_GATESIM_SDF_INPUTS),$(LAYOUT_VERSION))
$(GRADE_GATESIM)/sdf/$(1)_$(3).sdf: $(GRADE_GATESIM_STAMPS)/sdf_$(1)_$(3).sum
	$$(call run_stage,grade_sdf_$(1)_$(3),FLOW_RESULTS=$(GRADE_GATESIM)/sdf FLOW_REPORTS=$(GRADE_GATESIM)/sdf \
	  FLOW_VIEWS=$(GRADE_BUILD)/$(1)/views THREADS=$(THREADS) FLOW_REVISION=$(2) \
	  FLOW_GRADE_SETTINGS=grade/gatesim/sdf_settings.tcl SDF_CORNER=$(3) SDF_LAYOUT=$(GRADE_BUILD)/$(1)/final/$(TOP).odb \
	  SDF_SPEF=$(GRADE_GATESIM)/sdf/$(1)_$(3).spef SDF_OUT=$$@ $(LAYOUT_COMMAND) $(ECO_DIR)/sdf.tcl)
endef
$(foreach layout,$(GRADE_GATESIM_LAYOUTS),$(foreach corner,$(GRADE_GATESIM_CORNERS),\
  $(eval $(call grade_gatesim_sdf,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))),$(corner)))))
GRADE_GATESIM_SDFS := $(foreach layout,$(GRADE_GATESIM_LAYOUTS),$(foreach corner,$(GRADE_GATESIM_CORNERS),\
  $(GRADE_GATESIM)/sdf/$(word 1,$(subst :, ,$(layout)))_$(corner).sdf))

# Keep the stage logs in the test's own folder
$(GRADE_GATESIM_SDFS): BUILD := $(GRADE_GATESIM)
$(GRADE_GATESIM_SDFS): LOGS := $(GRADE_GATESIM)/logs/$(RUN_ID)
$(GRADE_GATESIM_SDFS): RESULTS := $(GRADE_GATESIM)/sdf
$(GRADE_GATESIM_SDFS): REPORTS := $(GRADE_GATESIM)/sdf

# The layouts, netlists and synchronizer lists come from make grade, which this make does not rerun
GRADE_GATESIM_LAYOUT_FILES := $(foreach layout,a b,$(GRADE_BUILD)/$(layout)/final/$(TOP).odb \
  $(GRADE_BUILD)/$(layout)/final/$(TOP).v $(GRADE_BUILD)/$(layout)/results/1_synth.synchronizers.txt)
$(GRADE_GATESIM_LAYOUT_FILES):
	@echo "grade-gatesim: no $@; make grade builds the grade's layouts" >&2
	@exit 1

# Every test on both layouts, both corners and both clk periods; every run runs, each verdict is printed, and
# any failure fails the target at the end
.PHONY: grade-gatesim-sdf grade-gatesim
grade-gatesim-sdf: $(GRADE_GATESIM_SDFS)
grade-gatesim: $(GRADE_GATESIM_SDFS) $(GRADE_GATESIM_LAYOUT_FILES)
	rm -rf $(GRADE_GATESIM)/runs
	bash grade/gatesim/run_all.sh -j $(GRADE_GATESIM_JOBS) --sdf $(GRADE_GATESIM)/sdf $(GRADE_BUILD) $(GRADE_GATESIM)/runs
