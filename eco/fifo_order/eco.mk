# Release 1.2: the FIFO storage's write order held by registers, and the clock-pin slew, as an ECO on both
# revisions' release 1.1 layouts

ORDER_DIR := eco/fifo_order
ORDER_BUILD ?= build/eco/fifo_order
ORDER_RTL := $(ORDER_BUILD)/rtl
ORDER_RTL_FILES := $(addprefix $(ORDER_RTL)/,$(notdir $(RTL_FILES)))
ORDER_SYNTH := $(ORDER_BUILD)/synth
ORDER_STAMPS := $(ORDER_BUILD)/stamps
ORDER_START_A := $(ECO_BUILD)/a
ORDER_START_B := $(ECO_BUILD)/b
ORDER_SIGNOFF_ARGS ?=

.PHONY: eco-order eco-order-rtl eco-order-synth eco-order-plan eco-order-a eco-order-b eco-order-test \
  eco-order-signoff eco-order-checks-a eco-order-checks-b

eco-order: eco-order-a eco-order-b

# Release 1.1's patched sources with the release 1.2 patch on top
eco-order-rtl: $(ORDER_RTL_FILES)
$(ORDER_STAMPS)/rtl.sum: $(ECO_RTL_FILES) FORCE
	$(call content_sum,$(ECO_RTL_FILES) $(ORDER_DIR)/rtl.patch)
$(ORDER_RTL_FILES) &: $(ORDER_STAMPS)/rtl.sum
	rm -rf $(ORDER_RTL)
	mkdir -p $(ORDER_RTL)
	cp $(ECO_RTL_FILES) $(ORDER_RTL)/
	patch --no-backup-if-mismatch -s -p1 -d $(ORDER_RTL) < $(ORDER_DIR)/rtl.patch
	touch $(ORDER_RTL_FILES)

# Synthesis of the patched copy, as releases 1.0 and 1.1 were synthesized
ORDER_SYNTH_ENV = $(subst $(ECO_SYNTH)/,$(ORDER_SYNTH)/,$(subst $(ECO_RTL)/,$(ORDER_RTL)/,$(ECO_SYNTH_ENV)))

eco-order-synth: $(ORDER_SYNTH)/1_synth.v
$(ORDER_STAMPS)/synth.sum: $(ORDER_RTL_FILES) $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call content_sum,$(ORDER_RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(SLOW_LIB) $(SRAM_LIBS),$(SYNTH_VERSION); echo effort $(SYNTH_EFFORT))
$(ORDER_SYNTH)/1_synth.v $(ORDER_SYNTH)/1_synth.synchronizers.txt &: $(ORDER_STAMPS)/synth.sum
	@mkdir -p $(ORDER_SYNTH)/reports
	$(call run_stage,order_synth,$(ORDER_SYNTH_ENV) $(SYNTH_COMMAND))

# The cells that each revision's release 1.1 layout lacks, found by simulating its routed netlist against the
# new synthesis. The full flags become registers, and their readers, in the register unit too, move to them.
ORDER_UNITS := --unit u_ring. \
  --registered-full u_ring.u_request_fifo.wr_full:u_ring.u_request_fifo.wr_gray:u_ring.u_request_fifo.u_rd_gray_sync.q \
  --registered-full u_ring.u_response_fifo.wr_full:u_ring.u_response_fifo.wr_gray:u_ring.u_response_fifo.u_rd_gray_sync.q
eco-order-plan: $(ORDER_BUILD)/a/plan.tcl $(ORDER_BUILD)/b/plan.tcl
define order_plan
$(ORDER_BUILD)/$(1)/plan.tcl $(ORDER_BUILD)/$(1)/plan.txt &: $(2)/final/$(TOP).v $(ORDER_SYNTH)/1_synth.v scripts/eco_netlist_diff.py $(ORDER_DIR)/eco.mk
	@mkdir -p $(ORDER_BUILD)/$(1)
	python3 scripts/eco_netlist_diff.py $(2)/final/$(TOP).v $(ORDER_SYNTH)/1_synth.v --liberty $(SLOW_LIB) --layout \
	  $(ORDER_UNITS) --plan $(ORDER_BUILD)/$(1)/plan.tcl --summary $(ORDER_BUILD)/$(1)/plan.txt
endef
$(eval $(call order_plan,a,$(ORDER_START_A)))
$(eval $(call order_plan,b,$(ORDER_START_B)))

# The ECO on one revision's release 1.1 layout: the edit and the clock leaf at the slow corner, hold at the fast
# one, slew and setup at the slow one again, then the final views, GDS and picture as the releases made them
ORDER_TCL := $(ECO_DIR)/common.tcl flow/eco.tcl $(FLOW_COMMON)

define order_layout
ORDER_$(2)_ENV = FLOW_RESULTS=$(ORDER_BUILD)/$(1)/results FLOW_REPORTS=$(ORDER_BUILD)/$(1)/reports \
  FLOW_VIEWS=$(ORDER_BUILD)/$(1)/views FLOW_FINAL=$(ORDER_BUILD)/$(1)/final THREADS=$(THREADS) LAYOUT_HOOK=$(LAYOUT_HOOK) \
  FLOW_REVISION=$(2) FLOW_REVISION_A_NETLIST=$(ORDER_START_A)/final/$(TOP).v FLOW_REVISION_A_DEF=$(ORDER_START_A)/final/$(TOP).def

$(ORDER_STAMPS)/$(1)_edit.sum: $(3)/final/$(TOP).odb $(ORDER_BUILD)/$(1)/plan.tcl FORCE
	$$(call content_sum,$(3)/final/$(TOP).odb $(3)/results/7_scan_chains.txt $(ORDER_BUILD)/$(1)/plan.tcl $(ECO_DIR)/edit.tcl $(ORDER_TCL),$(LAYOUT_VERSION))
$(ORDER_BUILD)/$(1)/results/e1_edit.odb: $(ORDER_STAMPS)/$(1)_edit.sum
	@mkdir -p $(ORDER_BUILD)/$(1)/results $(ORDER_BUILD)/$(1)/reports $(ORDER_BUILD)/$(1)/views
	cp $(ORDER_SYNTH)/1_synth.synchronizers.txt $(ORDER_BUILD)/$(1)/results/1_synth.synchronizers.txt
	cp $(3)/views/*.lib $(3)/views/*.lef $(ORDER_BUILD)/$(1)/views/
	$$(call run_stage,order_$(1)_e1_edit,$$(ORDER_$(2)_ENV) ECO_START=$(3)/final/$(TOP).odb ECO_PLAN=$(ORDER_BUILD)/$(1)/plan.tcl \
	  ECO_CHAINS=$(3)/results/7_scan_chains.txt $(LAYOUT_COMMAND) $(ECO_DIR)/edit.tcl)

# Registers that the ECOs of releases 1.1 and 1.2 added, which get a clock leaf of their own
$(ORDER_BUILD)/$(1)/eco_registers.txt: $(ECO_BUILD)/plan.txt $(ORDER_BUILD)/$(1)/plan.txt
	awk '$$$$1 == "added" && $$$$3 ~ /__e?df/ { print $$$$2 }' $$^ > $$@

$(ORDER_STAMPS)/$(1)_clock.sum: $(ORDER_BUILD)/$(1)/results/e1_edit.odb $(ORDER_BUILD)/$(1)/eco_registers.txt FORCE
	$$(call content_sum,$(ORDER_BUILD)/$(1)/results/e1_edit.odb $(ORDER_BUILD)/$(1)/results/e1_edit.touched.txt $(ORDER_BUILD)/$(1)/eco_registers.txt $(ORDER_DIR)/clock.tcl $(ORDER_TCL),$(LAYOUT_VERSION))
$(ORDER_BUILD)/$(1)/results/e1_clock.odb: $(ORDER_STAMPS)/$(1)_clock.sum
	$$(call run_stage,order_$(1)_e1_clock,$$(ORDER_$(2)_ENV) ECO_REGISTERS=$(ORDER_BUILD)/$(1)/eco_registers.txt \
	  $(LAYOUT_COMMAND) $(ORDER_DIR)/clock.tcl)

$(ORDER_STAMPS)/$(1)_hold.sum: $(ORDER_BUILD)/$(1)/results/e1_clock.odb FORCE
	$$(call content_sum,$(ORDER_BUILD)/$(1)/results/e1_clock.odb $(ORDER_BUILD)/$(1)/results/e1_clock.touched.txt $(ECO_DIR)/repair.tcl $(ORDER_TCL) $(FAST_LIB),$(LAYOUT_VERSION))
$(ORDER_BUILD)/$(1)/results/e2_hold.odb: $(ORDER_STAMPS)/$(1)_hold.sum
	$$(call run_stage,order_$(1)_e2_hold,$$(ORDER_$(2)_ENV) ECO_STAGE_IN=e1_clock ECO_STAGE=e2_hold ECO_CORNER=fast \
	  $(LAYOUT_COMMAND) $(ECO_DIR)/repair.tcl)

$(ORDER_STAMPS)/$(1)_slew.sum: $(ORDER_BUILD)/$(1)/results/e2_hold.odb FORCE
	$$(call content_sum,$(ORDER_BUILD)/$(1)/results/e2_hold.odb $(ORDER_BUILD)/$(1)/results/e2_hold.touched.txt $(ECO_DIR)/repair.tcl $(ORDER_TCL),$(LAYOUT_VERSION))
$(ORDER_BUILD)/$(1)/results/13_eco_slew.odb: $(ORDER_STAMPS)/$(1)_slew.sum
	$$(call run_stage,order_$(1)_e3_slew,$$(ORDER_$(2)_ENV) ECO_STAGE_IN=e2_hold ECO_STAGE=13_eco_slew ECO_CORNER=slow \
	  $(LAYOUT_COMMAND) $(ECO_DIR)/repair.tcl)

$(ORDER_STAMPS)/$(1)_final.sum: $(ORDER_BUILD)/$(1)/results/13_eco_slew.odb FORCE
	$$(call content_sum,$(ORDER_BUILD)/$(1)/results/13_eco_slew.odb flow/final.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(ORDER_BUILD)/$(1)/final/$(TOP).def $(ORDER_BUILD)/$(1)/final/$(TOP).odb $(ORDER_BUILD)/$(1)/final/$(TOP).v &: $(ORDER_STAMPS)/$(1)_final.sum
	$$(call run_stage,order_$(1)_final,$$(ORDER_$(2)_ENV) $(LAYOUT_COMMAND) flow/final.tcl)

$(ORDER_BUILD)/$(1)/final/$(TOP).gds: $(ORDER_BUILD)/$(1)/final/$(TOP).def flow/def2gds.py
	$$(call run_stage,order_$(1)_gds,GDS_DEF=$(ORDER_BUILD)/$(1)/final/$(TOP).def GDS_OUT=$$@ \
	  GDS_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach master,$(SRAM_MASTERS),$(ORDER_BUILD)/$(1)/views/$(master).lef)" \
	  GDS_CELLS="$$(KIT_GDS)" GDS_LAYER_MAP=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map python3 flow/def2gds.py)

$(ORDER_BUILD)/$(1)/images/$(TOP).png: $(ORDER_BUILD)/$(1)/final/$(TOP).def flow/image.tcl
	@mkdir -p $$(dir $$@)
	FLOW_VIEWS=$(ORDER_BUILD)/$(1)/views IMAGE_DEF=$(ORDER_BUILD)/$(1)/final/$(TOP).def IMAGE_PNG=$$@ IMAGE_RESOLUTION=3.0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(ORDER_BUILD)/$(1)/image.log 2>&1

eco-order-$(1): $(ORDER_BUILD)/$(1)/final/$(TOP).gds $(ORDER_BUILD)/$(1)/images/$(TOP).png
endef
# Left out where the release's own rules are pointed at an ECO folder, which the own checks do
ifeq ($(filter $(ECO_BUILD)/% $(ORDER_BUILD)/%,$(BUILD)),)
$(eval $(call order_layout,a,A,$(ORDER_START_A)))
$(eval $(call order_layout,b,B,$(ORDER_START_B)))
endif

# Own checks of one layout, by the release's own rules pointed at its folder
order_own_make = $(MAKE) REVISION=$(2) BUILD=$(ORDER_BUILD)/$(1) $(3) \
  -o $(ORDER_BUILD)/$(1)/final/$(TOP).def -o $(ORDER_BUILD)/$(1)/final/$(TOP).v -o $(ORDER_BUILD)/$(1)/final/$(TOP).odb \
  -o $(ORDER_BUILD)/$(1)/final/$(TOP).gds -o $(ORDER_BUILD)/$(1)/results/8_detail_place.odb

# Hand-off views of both layouts, in build/eco/fifo_order/a/handoff and b/handoff
.PHONY: eco-order-views
eco-order-views: eco-order
	$(call order_own_make,a,A,) views
	$(call order_own_make,b,B,REVISION_A_BUILD=$(ORDER_BUILD)/a) views

eco-order-checks-a: eco-order-a
	@failed=""; \
	for check in $(ECO_OWN_CHECKS_A); do \
	  $(call order_own_make,a,A,) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-order-checks-a: failed:$$failed" >&2; exit 1; fi; \
	echo "eco-order-checks-a: all passed"

eco-order-checks-b: eco-order-b eco-order-a
	@failed=""; \
	for check in $(ECO_OWN_CHECKS_B); do \
	  $(call order_own_make,b,B,REVISION_A_BUILD=$(ORDER_BUILD)/a) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-order-checks-b: failed:$$failed" >&2; exit 1; fi; \
	echo "eco-order-checks-b: all passed"

# Routed delays of both layouts, one corner a session, for the gate-level reset tests
ORDER_GATESIM := $(ORDER_BUILD)/gatesim
ORDER_GATESIM_LAYOUTS := r12:$(ORDER_BUILD)/a r12b:$(ORDER_BUILD)/b
define order_sdf
$(ORDER_STAMPS)/sdf_$(1)_$(3).sum: $(2)/final/$(TOP).odb FORCE
	$$(call content_sum,$(2)/final/$(TOP).odb $(ECO_DIR)/sdf.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(ORDER_GATESIM)/$(1)_$(3).sdf: $(ORDER_STAMPS)/sdf_$(1)_$(3).sum
	@mkdir -p $(ORDER_GATESIM)
	$$(call run_stage,order_sdf_$(1)_$(3),FLOW_RESULTS=$(ORDER_GATESIM) FLOW_REPORTS=$(ORDER_GATESIM) FLOW_VIEWS=$(2)/views \
	  THREADS=$(THREADS) SDF_CORNER=$(3) SDF_LAYOUT=$(2)/final/$(TOP).odb SDF_SPEF=$(ORDER_GATESIM)/$(1)_$(3).spef SDF_OUT=$$@ \
	  $(LAYOUT_COMMAND) $(ECO_DIR)/sdf.tcl)
endef
ifeq ($(filter $(ECO_BUILD)/% $(ORDER_BUILD)/%,$(BUILD)),)
$(foreach layout,$(ORDER_GATESIM_LAYOUTS),$(foreach corner,$(ECO_GATESIM_CORNERS),\
  $(eval $(call order_sdf,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))),$(corner)))))
endif
ORDER_GATESIM_SDFS := $(foreach layout,$(ORDER_GATESIM_LAYOUTS),$(foreach corner,$(ECO_GATESIM_CORNERS),\
  $(ORDER_GATESIM)/$(word 1,$(subst :, ,$(layout)))_$(corner).sdf))

.PHONY: eco-order-sdf
eco-order-sdf: $(ORDER_GATESIM_SDFS)

# The write order test: it must fail on release 1.1's sources and pass on release 1.2's, its checks must catch
# the broken copies, and the reset-crossing test and the proof of mutant 96 of release 1.1 must keep passing on
# release 1.2's sources; CI runs it
CI_ECO_TESTS += eco-order-test
eco-order-test: $(ECO_RTL_FILES) $(ORDER_RTL_FILES)
	@mkdir -p $(ORDER_BUILD)
	@if bash $(ORDER_DIR)/tests/run.sh $(ECO_RTL) $(ORDER_BUILD)/test_release > $(ORDER_BUILD)/test_release.log 2>&1; then \
	  tail -5 $(ORDER_BUILD)/test_release.log; echo "eco-order-test: the test passes on release 1.1, which has the fault" >&2; exit 1; \
	fi
	@tail -1 $(ORDER_BUILD)/test_release.log
	@echo "eco-order-test: fails on release 1.1, as it must"
	set -o pipefail; bash $(ORDER_DIR)/tests/run.sh $(ORDER_RTL) $(ORDER_BUILD)/test_patch | tee $(ORDER_BUILD)/test_patch.log | tail -3
	set -o pipefail; bash $(ORDER_DIR)/tests/mutants.sh $(ORDER_RTL) $(ORDER_BUILD)/test_mutants | tee $(ORDER_BUILD)/test_mutants.log | tail -3
	set -o pipefail; bash $(ECO_DIR)/tests/run.sh $(ORDER_RTL) $(ORDER_BUILD)/test_ring_reset | tee $(ORDER_BUILD)/test_ring_reset.log | tail -2
	set -o pipefail; bash $(ECO_DIR)/tests/mutant_proof.sh $(ORDER_RTL) $(ORDER_BUILD)/mutant_proof | tail -1
	@echo "eco-order-test: passes on release 1.2"

# The gate-level tests with routed delays: the late-reset sweeps must fail on release 1.1 and pass on 1.2, which
# the driver checks for each release; the reset test of release 1.1 runs on the 1.2 layouts as it is, and its
# verdict is printed as it comes
.PHONY: eco-order-gatesim
ORDER_GATESIM_JOBS ?= 2
eco-order-gatesim: $(ECO_GATESIM_SDFS) $(ORDER_GATESIM_SDFS)
	rm -rf $(ORDER_GATESIM)/late_release $(ORDER_GATESIM)/late_patch $(ORDER_GATESIM)/reset
	@failed=""; \
	bash $(ORDER_DIR)/gatesim/run_all.sh -j $(ORDER_GATESIM_JOBS) 1.1 build $(ORDER_GATESIM)/late_release \
	  > $(ORDER_GATESIM)/late_release.log 2>&1 || failed="$$failed late-reset-sweeps-1.1"; \
	tail -1 $(ORDER_GATESIM)/late_release.log; \
	bash $(ORDER_DIR)/gatesim/run_all.sh -j $(ORDER_GATESIM_JOBS) 1.2 build $(ORDER_GATESIM)/late_patch \
	  > $(ORDER_GATESIM)/late_patch.log 2>&1 || failed="$$failed late-reset-sweeps-1.2"; \
	tail -1 $(ORDER_GATESIM)/late_patch.log; \
	for layout in r12:a r12b:b; do \
	  name=$${layout%%:*}; folder=$${layout##*:}; \
	  for corner in slow fast; do \
	    bash $(ECO_DIR)/gatesim/run.sh $(ORDER_BUILD)/$$folder/final/$(TOP).v $(ORDER_GATESIM)/$${name}_$$corner.sdf \
	      $(ORDER_SYNTH)/1_synth.synchronizers.txt $$corner $(ORDER_GATESIM)/reset/$${name}_$$corner \
	      > $(ORDER_GATESIM)/reset_$${name}_$$corner.log 2>&1 || failed="$$failed reset-$${name}-$$corner"; \
	    echo "$$name $$corner: $$(grep -m1 '^GATE RESET' $(ORDER_GATESIM)/reset_$${name}_$$corner.log)"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-order-gatesim: failed:$$failed" >&2; exit 1; fi; \
	echo "eco-order-gatesim: all passed"

# Picture of revision A's ECO cells in the ring stop, for the README
ORDER_IMAGE := doc/images/aclr_sem_eco2.png
eco-order-a: $(ORDER_IMAGE)
$(ORDER_IMAGE): $(ORDER_BUILD)/a/final/$(TOP).def $(ECO_DIR)/image.tcl
	@mkdir -p $(dir $@)
	cat $(ORDER_BUILD)/a/reports/e1_edit.changes.txt $(ORDER_BUILD)/a/reports/e1_clock.changes.txt \
	  $(ORDER_BUILD)/a/reports/e2_hold.changes.txt $(ORDER_BUILD)/a/reports/13_eco_slew.changes.txt \
	  > $(ORDER_BUILD)/a/reports/changes.txt
	FLOW_VIEWS=$(ORDER_BUILD)/a/views IMAGE_DEF=$(ORDER_BUILD)/a/final/$(TOP).def \
	  IMAGE_CHANGES=$(ORDER_BUILD)/a/reports/changes.txt IMAGE_AREA="1040 1210 1440 1580" IMAGE_RESOLUTION=0.8 \
	  IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init $(ECO_DIR)/image.tcl > $(ORDER_BUILD)/a/image_eco.log 2>&1

# Release 1.2 from a clean build: both ECO layouts, both sign-off configurations side by side at half the threads
# each, and meanwhile the write order and reset tests, the gate-level tests and the own checks of both layouts;
# every check runs, and any failure fails the target at the end
ORDER_SIGNOFF_JOBS ?= 4
eco-order-signoff:
	rm -rf $(ORDER_BUILD) build/signoff/eco2_a build/signoff/eco2_b
	$(MAKE) eco-order THREADS=$(THREADS)
	$(MAKE) eco-ring-sdf eco-order-sdf THREADS=$(THREADS)
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/$(TOP)_eco2.toml --out build/signoff/eco2_a -j $(ORDER_SIGNOFF_JOBS) $(ORDER_SIGNOFF_ARGS) \
	  > build/signoff/eco2_a.log 2>&1 & a=$$!; \
	signoff run signoff/$(TOP)_revb_eco2.toml --out build/signoff/eco2_b -j $(ORDER_SIGNOFF_JOBS) $(ORDER_SIGNOFF_ARGS) \
	  > build/signoff/eco2_b.log 2>&1 & b=$$!; \
	$(MAKE) eco-order-test || failed="$$failed eco-order-test"; \
	$(MAKE) eco-order-checks-a THREADS=2 || failed="$$failed checks-a"; \
	$(MAKE) eco-order-checks-b THREADS=2 || failed="$$failed checks-b"; \
	$(MAKE) eco-order-gatesim ORDER_GATESIM_JOBS=1 > build/signoff/eco2_gatesim.log 2>&1 || failed="$$failed eco-order-gatesim"; \
	wait $$a || failed="$$failed sign-off-a"; \
	wait $$b || failed="$$failed sign-off-b"; \
	tail -n 1 build/signoff/eco2_a.log build/signoff/eco2_b.log; \
	grep -E '^(r12|eco-order-gatesim|fifo order gate: release)' build/signoff/eco2_gatesim.log; \
	if [ -n "$$failed" ]; then echo "make eco-order-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco-order-signoff: all passed"
