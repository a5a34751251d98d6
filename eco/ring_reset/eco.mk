# Release 1.1: the ring stop's reset crossings, as an ECO on both revisions' release 1.0 layouts

ECO_DIR := eco/ring_reset
ECO_BUILD ?= build/eco/ring_reset
ECO_RTL := $(ECO_BUILD)/rtl
ECO_RTL_FILES := $(addprefix $(ECO_RTL)/,$(notdir $(RTL_FILES)))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RELEASE_A := build/flow
ECO_RELEASE_B := build/flow_b
ECO_RELEASE_NETLIST := $(ECO_RELEASE_A)/results/1_synth.v
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-ring eco-ring-rtl eco-ring-synth eco-ring-plan eco-ring-a eco-ring-b eco-ring-test eco-ring-signoff eco-ring-checks-a eco-ring-checks-b

eco-ring: eco-ring-a eco-ring-b

# Patched copy of the sources
eco-ring-rtl: $(ECO_RTL_FILES)
$(ECO_STAMPS)/rtl.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(ECO_DIR)/rtl.patch)
$(ECO_RTL_FILES) &: $(ECO_STAMPS)/rtl.sum
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_RTL) < $(ECO_DIR)/rtl.patch
	touch $(ECO_RTL_FILES)

# Synthesis of the patched copy, as release 1.0 was synthesized
ECO_SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH)/1_synth.v SYNTH_REPORTS=$(ECO_SYNTH)/reports \
  SYNTH_STAGES=$(ECO_SYNTH)/1_synth.stages SYNTH_SYNCHRONIZERS=$(ECO_SYNTH)/1_synth.synchronizers.txt \
  THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
  SYNTH_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
  SYNTH_DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_0" \
  SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC)

eco-ring-synth: $(ECO_SYNTH)/1_synth.v
$(ECO_STAMPS)/synth.sum: $(ECO_RTL_FILES) $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call content_sum,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(SLOW_LIB) $(SRAM_LIBS),$(SYNTH_VERSION); echo effort $(SYNTH_EFFORT))
$(ECO_SYNTH)/1_synth.v $(ECO_SYNTH)/1_synth.synchronizers.txt &: $(ECO_STAMPS)/synth.sum
	@mkdir -p $(ECO_SYNTH)/reports
	$(call run_stage,eco_synth,$(ECO_SYNTH_ENV) $(SYNTH_COMMAND))

# Release 1.0's layouts: revision A's by the rules of this make, revision B's by a make of its own
$(ECO_RELEASE_B)/final/$(TOP).odb: $(ECO_RELEASE_A)/final/$(TOP).odb
	$(MAKE) REVISION=B final

# The cells that the release layout lacks, found by simulating both netlists
eco-ring-plan: $(ECO_BUILD)/plan.tcl
$(ECO_BUILD)/plan.tcl $(ECO_BUILD)/plan.txt &: $(ECO_RELEASE_NETLIST) $(ECO_SYNTH)/1_synth.v scripts/eco_netlist_diff.py
	python3 scripts/eco_netlist_diff.py $(ECO_RELEASE_NETLIST) $(ECO_SYNTH)/1_synth.v --liberty $(SLOW_LIB) \
	  --unit u_ring. --plan $(ECO_BUILD)/plan.tcl --summary $(ECO_BUILD)/plan.txt

# The ECO on one revision's routed layout: the edit at the slow corner, hold at the fast one, slew and setup at
# the slow one again, then the final views, GDS and picture as the release made them
ECO_TCL := $(ECO_DIR)/common.tcl flow/eco.tcl $(FLOW_COMMON)

define eco_layout
ECO_$(2)_BUILD := $(ECO_BUILD)/$(1)
ECO_$(2)_ENV = FLOW_RESULTS=$(ECO_BUILD)/$(1)/results FLOW_REPORTS=$(ECO_BUILD)/$(1)/reports \
  FLOW_VIEWS=$(ECO_BUILD)/$(1)/views FLOW_FINAL=$(ECO_BUILD)/$(1)/final THREADS=$(THREADS) LAYOUT_HOOK=$(LAYOUT_HOOK) \
  FLOW_REVISION=$(2) FLOW_REVISION_A_NETLIST=$(ECO_RELEASE_A)/final/$(TOP).v FLOW_REVISION_A_DEF=$(ECO_RELEASE_A)/final/$(TOP).def

$(ECO_STAMPS)/$(1)_edit.sum: $(3)/final/$(TOP).odb $(ECO_BUILD)/plan.tcl FORCE
	$$(call content_sum,$(3)/final/$(TOP).odb $(3)/results/7_scan_chains.txt $(ECO_BUILD)/plan.tcl $(ECO_DIR)/edit.tcl $(ECO_TCL),$(LAYOUT_VERSION))
$(ECO_BUILD)/$(1)/results/e1_edit.odb: $(ECO_STAMPS)/$(1)_edit.sum
	@mkdir -p $(ECO_BUILD)/$(1)/results $(ECO_BUILD)/$(1)/reports $(ECO_BUILD)/$(1)/views
	cp $(ECO_SYNTH)/1_synth.synchronizers.txt $(ECO_BUILD)/$(1)/results/1_synth.synchronizers.txt
	cp $(3)/views/*.lib $(3)/views/*.lef $(ECO_BUILD)/$(1)/views/
	$$(call run_stage,eco_$(1)_e1_edit,$$(ECO_$(2)_ENV) ECO_START=$(3)/final/$(TOP).odb ECO_PLAN=$(ECO_BUILD)/plan.tcl \
	  ECO_CHAINS=$(3)/results/7_scan_chains.txt $(LAYOUT_COMMAND) $(ECO_DIR)/edit.tcl)

$(ECO_STAMPS)/$(1)_hold.sum: $(ECO_BUILD)/$(1)/results/e1_edit.odb FORCE
	$$(call content_sum,$(ECO_BUILD)/$(1)/results/e1_edit.odb $(ECO_BUILD)/$(1)/results/e1_edit.touched.txt $(ECO_DIR)/repair.tcl $(ECO_TCL) $(FAST_LIB),$(LAYOUT_VERSION))
$(ECO_BUILD)/$(1)/results/e2_hold.odb: $(ECO_STAMPS)/$(1)_hold.sum
	$$(call run_stage,eco_$(1)_e2_hold,$$(ECO_$(2)_ENV) ECO_STAGE_IN=e1_edit ECO_STAGE=e2_hold ECO_CORNER=fast \
	  $(LAYOUT_COMMAND) $(ECO_DIR)/repair.tcl)

$(ECO_STAMPS)/$(1)_slew.sum: $(ECO_BUILD)/$(1)/results/e2_hold.odb FORCE
	$$(call content_sum,$(ECO_BUILD)/$(1)/results/e2_hold.odb $(ECO_BUILD)/$(1)/results/e2_hold.touched.txt $(ECO_DIR)/repair.tcl $(ECO_TCL),$(LAYOUT_VERSION))
$(ECO_BUILD)/$(1)/results/13_eco_slew.odb: $(ECO_STAMPS)/$(1)_slew.sum
	$$(call run_stage,eco_$(1)_e3_slew,$$(ECO_$(2)_ENV) ECO_STAGE_IN=e2_hold ECO_STAGE=13_eco_slew ECO_CORNER=slow \
	  $(LAYOUT_COMMAND) $(ECO_DIR)/repair.tcl)

$(ECO_STAMPS)/$(1)_final.sum: $(ECO_BUILD)/$(1)/results/13_eco_slew.odb FORCE
	$$(call content_sum,$(ECO_BUILD)/$(1)/results/13_eco_slew.odb flow/final.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(ECO_BUILD)/$(1)/final/$(TOP).def $(ECO_BUILD)/$(1)/final/$(TOP).odb $(ECO_BUILD)/$(1)/final/$(TOP).v &: $(ECO_STAMPS)/$(1)_final.sum
	$$(call run_stage,eco_$(1)_final,$$(ECO_$(2)_ENV) $(LAYOUT_COMMAND) flow/final.tcl)

$(ECO_BUILD)/$(1)/final/$(TOP).gds: $(ECO_BUILD)/$(1)/final/$(TOP).def flow/def2gds.py
	$$(call run_stage,eco_$(1)_gds,GDS_DEF=$(ECO_BUILD)/$(1)/final/$(TOP).def GDS_OUT=$$@ \
	  GDS_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach master,$(SRAM_MASTERS),$(ECO_BUILD)/$(1)/views/$(master).lef)" \
	  GDS_CELLS="$$(KIT_GDS)" GDS_LAYER_MAP=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map python3 flow/def2gds.py)

$(ECO_BUILD)/$(1)/images/$(TOP).png: $(ECO_BUILD)/$(1)/final/$(TOP).def flow/image.tcl
	@mkdir -p $$(dir $$@)
	FLOW_VIEWS=$(ECO_BUILD)/$(1)/views IMAGE_DEF=$(ECO_BUILD)/$(1)/final/$(TOP).def IMAGE_PNG=$$@ IMAGE_RESOLUTION=3.0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(ECO_BUILD)/$(1)/image.log 2>&1

eco-ring-$(1): $(ECO_BUILD)/$(1)/final/$(TOP).gds $(ECO_BUILD)/$(1)/images/$(TOP).png
endef
# Left out where the release's own rules are pointed at an ECO folder, which the own checks do
ifeq ($(filter $(ECO_BUILD)/%,$(BUILD)),)
$(eval $(call eco_layout,a,A,$(ECO_RELEASE_A)))
$(eval $(call eco_layout,b,B,$(ECO_RELEASE_B)))
endif

# Picture of revision A's ECO cells in the ring stop, for the README
ECO_IMAGE := doc/images/aclr_sem_eco.png
eco-ring-a: $(ECO_IMAGE)
$(ECO_IMAGE): $(ECO_BUILD)/a/final/$(TOP).def $(ECO_DIR)/image.tcl
	@mkdir -p $(dir $@)
	cat $(ECO_BUILD)/a/reports/e1_edit.changes.txt $(ECO_BUILD)/a/reports/e2_hold.changes.txt \
	  $(ECO_BUILD)/a/reports/13_eco_slew.changes.txt > $(ECO_BUILD)/a/reports/changes.txt
	FLOW_VIEWS=$(ECO_BUILD)/a/views IMAGE_DEF=$(ECO_BUILD)/a/final/$(TOP).def \
	  IMAGE_CHANGES=$(ECO_BUILD)/a/reports/changes.txt IMAGE_AREA="1040 1210 1440 1580" IMAGE_RESOLUTION=0.8 \
	  IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init $(ECO_DIR)/image.tcl > $(ECO_BUILD)/a/image_eco.log 2>&1

# The reset-crossing test: it must fail on release 1.0's sources and pass on the patched ones; CI runs it too
CI_ECO_TESTS += eco-ring-test
eco-ring-test: $(ECO_RTL_FILES)
	@if bash $(ECO_DIR)/tests/run.sh rtl $(ECO_BUILD)/test_release > $(ECO_BUILD)/test_release.log 2>&1; then \
	  tail -5 $(ECO_BUILD)/test_release.log; echo "eco-ring-test: the test passes on release 1.0, which has the fault" >&2; exit 1; \
	fi
	@tail -3 $(ECO_BUILD)/test_release.log
	@echo "eco-ring-test: fails on release 1.0, as it must"
	set -o pipefail; bash $(ECO_DIR)/tests/run.sh $(ECO_RTL) $(ECO_BUILD)/test_patch | tee $(ECO_BUILD)/test_patch.log | tail -5
	@echo "eco-ring-test: passes on the patched sources"

# Proof that mutant 96 of the patched sources, which the mutation check leaves alive, is equivalent to them;
# CI runs it too
.PHONY: eco-ring-mutant-proof
CI_ECO_TESTS += eco-ring-mutant-proof
eco-ring-mutant-proof: $(ECO_RTL_FILES)
	bash $(ECO_DIR)/tests/mutant_proof.sh $(ECO_RTL) $(ECO_BUILD)/mutant_proof

# Own checks of one ECO layout, by the release's own rules pointed at the ECO's folder; -o keeps make from
# rebuilding the ECO's files with the release flow's rules
eco_own_make = $(MAKE) REVISION=$(2) BUILD=$(ECO_BUILD)/$(1) $(3) \
  -o $(ECO_BUILD)/$(1)/final/$(TOP).def -o $(ECO_BUILD)/$(1)/final/$(TOP).v -o $(ECO_BUILD)/$(1)/final/$(TOP).odb \
  -o $(ECO_BUILD)/$(1)/final/$(TOP).gds -o $(ECO_BUILD)/$(1)/results/8_detail_place.odb

# Hand-off views of both ECO layouts, in build/eco/ring_reset/a/handoff and b/handoff
.PHONY: eco-ring-views
eco-ring-views: eco-ring
	$(call eco_own_make,a,A,) views
	$(call eco_own_make,b,B,REVISION_A_BUILD=$(ECO_BUILD)/a) views

# Routed delays of release 1.0's and release 1.1's layouts, one corner a session, for the gate-level reset test
ECO_GATESIM := $(ECO_BUILD)/gatesim
ECO_GATESIM_LAYOUTS := r10:$(ECO_RELEASE_A) r10b:$(ECO_RELEASE_B) r11:$(ECO_BUILD)/a r11b:$(ECO_BUILD)/b
ECO_GATESIM_CORNERS := slow fast
define eco_sdf
$(ECO_STAMPS)/sdf_$(1)_$(3).sum: $(2)/final/$(TOP).odb FORCE
	$$(call content_sum,$(2)/final/$(TOP).odb $(ECO_DIR)/sdf.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(ECO_GATESIM)/$(1)_$(3).sdf: $(ECO_STAMPS)/sdf_$(1)_$(3).sum
	@mkdir -p $(ECO_GATESIM)
	$$(call run_stage,eco_sdf_$(1)_$(3),FLOW_RESULTS=$(ECO_GATESIM) FLOW_REPORTS=$(ECO_GATESIM) FLOW_VIEWS=$(2)/views \
	  THREADS=$(THREADS) SDF_CORNER=$(3) SDF_LAYOUT=$(2)/final/$(TOP).odb SDF_SPEF=$(ECO_GATESIM)/$(1)_$(3).spef SDF_OUT=$$@ \
	  $(LAYOUT_COMMAND) $(ECO_DIR)/sdf.tcl)
endef
ifeq ($(filter $(ECO_BUILD)/%,$(BUILD)),)
$(foreach layout,$(ECO_GATESIM_LAYOUTS),$(foreach corner,$(ECO_GATESIM_CORNERS),\
  $(eval $(call eco_sdf,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))),$(corner)))))
endif
ECO_GATESIM_SDFS := $(foreach layout,$(ECO_GATESIM_LAYOUTS),$(foreach corner,$(ECO_GATESIM_CORNERS),\
  $(ECO_GATESIM)/$(word 1,$(subst :, ,$(layout)))_$(corner).sdf))

.PHONY: eco-ring-sdf eco-ring-gatesim
eco-ring-sdf: $(ECO_GATESIM_SDFS)

# The reset test on the routed netlists of both releases and both revisions, with routed delays at each corner;
# release 1.0 must fail it and release 1.1 pass it
ECO_GATESIM_JOBS ?= 4
eco-ring-gatesim: $(ECO_GATESIM_SDFS) $(ECO_SYNTH)/1_synth.synchronizers.txt
	rm -rf $(ECO_GATESIM)/runs
	bash $(ECO_DIR)/gatesim/run_all.sh -j $(ECO_GATESIM_JOBS) --sdf $(ECO_GATESIM) build $(ECO_GATESIM)/runs

ECO_OWN_CHECKS_A := clock-report utilization scan-sim xcheck check-floorplan views-check
ECO_OWN_CHECKS_B := clock-report utilization scan-sim xcheck check-floorplan views-check compare-pins compare-pins-test

eco-ring-checks-a: eco-ring-a
	@failed=""; \
	for check in $(ECO_OWN_CHECKS_A); do \
	  $(call eco_own_make,a,A,) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-ring-checks-a: failed:$$failed" >&2; exit 1; fi; \
	echo "eco-ring-checks-a: all passed"

eco-ring-checks-b: eco-ring-b eco-ring-a
	@failed=""; \
	for check in $(ECO_OWN_CHECKS_B); do \
	  $(call eco_own_make,b,B,REVISION_A_BUILD=$(ECO_BUILD)/a) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-ring-checks-b: failed:$$failed" >&2; exit 1; fi; \
	echo "eco-ring-checks-b: all passed"

# Both ECO layouts from a clean build, the sign-off of each, side by side at half the threads each, and the own
# checks and the gate-level reset test meanwhile; every check runs, and any failure fails the target at the end
ECO_SIGNOFF_JOBS ?= 4
eco-ring-signoff:
	rm -rf $(ECO_BUILD) build/signoff/eco_a build/signoff/eco_b
	$(MAKE) eco-ring THREADS=$(THREADS)
	$(MAKE) eco-ring-sdf THREADS=$(THREADS)
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/$(TOP)_eco.toml --out build/signoff/eco_a -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS) \
	  > build/signoff/eco_a.log 2>&1 & a=$$!; \
	signoff run signoff/$(TOP)_revb_eco.toml --out build/signoff/eco_b -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS) \
	  > build/signoff/eco_b.log 2>&1 & b=$$!; \
	bash $(ECO_DIR)/gatesim/run_all.sh -j 1 --sdf $(ECO_GATESIM) build $(ECO_GATESIM)/runs \
	  > build/signoff/eco_gatesim.log 2>&1 & g=$$!; \
	$(MAKE) eco-ring-test || failed="$$failed eco-ring-test"; \
	$(MAKE) eco-ring-mutant-proof || failed="$$failed eco-ring-mutant-proof"; \
	$(MAKE) eco-ring-checks-a THREADS=2 || failed="$$failed checks-a"; \
	$(MAKE) eco-ring-checks-b THREADS=2 || failed="$$failed checks-b"; \
	wait $$a || failed="$$failed sign-off-a"; \
	wait $$b || failed="$$failed sign-off-b"; \
	wait $$g || failed="$$failed eco-ring-gatesim"; \
	tail -n 1 build/signoff/eco_a.log build/signoff/eco_b.log; \
	sed -n '/^run /,/^$$/p' build/signoff/eco_gatesim.log | cut -c 1-120; \
	if [ -n "$$failed" ]; then echo "make eco-ring-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco-ring-signoff: all passed"
