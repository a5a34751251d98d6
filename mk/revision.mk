# Revision B stages

# Revision A's final netlist and layout, and its scan listings
REVISION_A_BUILD ?= build/flow
REVISION_A_NETLIST := $(REVISION_A_BUILD)/final/$(TOP).v
REVISION_A_DEF := $(REVISION_A_BUILD)/final/$(TOP).def
REVISION_A_LISTINGS := $(REVISION_A_BUILD)/results/7_scan_chains.txt $(REVISION_A_BUILD)/results/1_synth.synchronizers.txt

export FLOW_REVISION := B
export FLOW_REVISION_A_NETLIST := $(REVISION_A_NETLIST)
export FLOW_REVISION_A_DEF := $(REVISION_A_DEF)

SIGNOFF_CONFIG := signoff/$(TOP)_revb.toml
SIGNOFF_OUT := build/signoff/revb
POWER_SOURCES := signoff/$(TOP)_revb.power.toml
OWN_CHECKS := clock-report utilization scan-sim xcheck check-floorplan views-check compare-pins compare-pins-test

.PHONY: compare-pins compare-pins-test

# Build revision A's inputs in its own folder when they are missing, and its netlist again after a new stitch
# The revision variables are cleared, because the environment would carry them into revision A's stages.
$(REVISION_A_NETLIST) $(REVISION_A_DEF):
	env -u FLOW_REVISION -u FLOW_REVISION_A_NETLIST -u FLOW_REVISION_A_DEF $(MAKE) REVISION=A BUILD=$(REVISION_A_BUILD) $@
$(REVISION_A_LISTINGS): $(REVISION_A_NETLIST)

# Floorplan on revision A's netlist and layout, with the scan listings that the checks of the final layout read
REVISION_A_INPUTS := $(REVISION_A_NETLIST) $(REVISION_A_DEF) $(REVISION_A_LISTINGS)
$(STAMPS)/floorplan.sum: $(REVISION_A_INPUTS) $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call content_sum,$(REVISION_A_INPUTS) flow/floorplan.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(RESULTS)
	cp $(REVISION_A_LISTINGS) $(RESULTS)/
	$(call run_stage,2_floorplan,$(LAYOUT_ENV) $(LAYOUT_COMMAND) flow/floorplan.tcl)

$(eval $(call layout_stage,4,pdn,$(RESULTS)/2_floorplan.odb $(REVISION_A_DEF)))
$(eval $(call layout_stage,5,pins,$(RESULTS)/4_pdn.odb $(REVISION_A_DEF)))
$(eval $(call layout_stage,6,global_place,$(RESULTS)/5_pins.odb))

# The netlist comes stitched, so detailed placement reads the global placement as its stitched checkpoint
$(RESULTS)/7_scan_stitch.odb: $(RESULTS)/6_global_place.odb
	ln -sfn $(notdir $<) $@

# Pins of the final layout against revision A's, and the check's own test
compare-pins: $(FINAL)/$(TOP).def $(REVISION_A_DEF)
	@mkdir -p $(REPORTS)
	python3 scripts/compare_pins.py $(REVISION_A_DEF) $(FINAL)/$(TOP).def --out $(REPORTS)/compare_pins.txt

compare-pins-test: $(FINAL)/$(TOP).def $(REVISION_A_DEF)
	bash scripts/compare_pins_test.sh $(REVISION_A_DEF) $(FINAL)/$(TOP).def $(BUILD)/compare_pins_test
