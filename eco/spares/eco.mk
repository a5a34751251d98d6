# Release 1.3: spare groups for metal-only changes, as an ECO on both revisions' release 1.2 layouts

SPARE_DIR := eco/spares
SPARE_BUILD ?= build/eco/spares
SPARE_STAMPS := $(SPARE_BUILD)/stamps
SPARE_SIGNOFF_ARGS ?=

# Cells of one group, as the distance check expects them
SPARE_CONTENTS := conb_1,inv_2,inv_4,buf_4,nand2_2,nor2_2,a21oi_2,o21ai_2,mux2_2,xor2_2,dfxtp_1,dfrtp_1
# Plan radius: 15 um under the 250 um goal, for the legalization of each group near its target
SPARE_RADIUS := 235
SPARE_LIMIT := 250
SPARE_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

.PHONY: eco-spare eco-spare-plan eco-spare-a eco-spare-b eco-spare-distance eco-spare-distance-test eco-spare-tables \
  eco-spare-views eco-spare-checks-a eco-spare-checks-b eco-spare-signoff

eco-spare: eco-spare-a eco-spare-b
eco-spare-plan: $(SPARE_BUILD)/a/plan.tcl $(SPARE_BUILD)/b/plan.tcl

define spare_layout
# Group targets, from the logic of the revision's release 1.2 layout
$(SPARE_BUILD)/$(1)/plan.tcl: $(2)/final/$(TOP).def scripts/spare_groups.py $(SPARE_DIR)/eco.mk
	@mkdir -p $(SPARE_BUILD)/$(1)
	set -o pipefail; python3 scripts/spare_groups.py plan $(2)/final/$(TOP).def --lef $(SPARE_LEFS) --radius $(SPARE_RADIUS) \
	  --plan $$@ | tee $(SPARE_BUILD)/$(1)/plan.log

SPARE_$(3)_ENV = FLOW_RESULTS=$(SPARE_BUILD)/$(1)/results FLOW_REPORTS=$(SPARE_BUILD)/$(1)/reports \
  FLOW_VIEWS=$(SPARE_BUILD)/$(1)/views FLOW_FINAL=$(SPARE_BUILD)/$(1)/final THREADS=$(THREADS) LAYOUT_HOOK=$(LAYOUT_HOOK) \
  FLOW_REVISION=$(3) FLOW_REVISION_A_NETLIST=$(ORDER_START_A)/final/$(TOP).v FLOW_REVISION_A_DEF=$(ORDER_START_A)/final/$(TOP).def

# The groups placed and tied, the tie nets routed
$(SPARE_STAMPS)/$(1)_spares.sum: $(2)/final/$(TOP).odb $(SPARE_BUILD)/$(1)/plan.tcl FORCE
	$$(call content_sum,$(2)/final/$(TOP).odb $(2)/results/7_scan_chains.txt $(SPARE_BUILD)/$(1)/plan.tcl $(SPARE_DIR)/spares.tcl $(ORDER_TCL),$(LAYOUT_VERSION))
$(SPARE_BUILD)/$(1)/results/13_eco_slew.odb: $(SPARE_STAMPS)/$(1)_spares.sum
	@mkdir -p $(SPARE_BUILD)/$(1)/results $(SPARE_BUILD)/$(1)/reports $(SPARE_BUILD)/$(1)/views
	cp $(2)/results/1_synth.synchronizers.txt $(2)/results/7_scan_chains.txt $(SPARE_BUILD)/$(1)/results/
	cp $(2)/views/*.lib $(2)/views/*.lef $(SPARE_BUILD)/$(1)/views/
	$$(call run_stage,spare_$(1)_s1_spares,$$(SPARE_$(3)_ENV) ECO_START=$(2)/final/$(TOP).odb \
	  SPARE_PLAN=$(SPARE_BUILD)/$(1)/plan.tcl $(LAYOUT_COMMAND) $(SPARE_DIR)/spares.tcl)

$(SPARE_STAMPS)/$(1)_final.sum: $(SPARE_BUILD)/$(1)/results/13_eco_slew.odb FORCE
	$$(call content_sum,$(SPARE_BUILD)/$(1)/results/13_eco_slew.odb flow/final.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))
$(SPARE_BUILD)/$(1)/final/$(TOP).def $(SPARE_BUILD)/$(1)/final/$(TOP).odb $(SPARE_BUILD)/$(1)/final/$(TOP).v &: $(SPARE_STAMPS)/$(1)_final.sum
	$$(call run_stage,spare_$(1)_final,$$(SPARE_$(3)_ENV) $(LAYOUT_COMMAND) flow/final.tcl)

$(SPARE_BUILD)/$(1)/final/$(TOP).gds: $(SPARE_BUILD)/$(1)/final/$(TOP).def flow/def2gds.py
	$$(call run_stage,spare_$(1)_gds,GDS_DEF=$(SPARE_BUILD)/$(1)/final/$(TOP).def GDS_OUT=$$@ \
	  GDS_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach master,$(SRAM_MASTERS),$(SPARE_BUILD)/$(1)/views/$(master).lef)" \
	  GDS_CELLS="$$(KIT_GDS)" GDS_LAYER_MAP=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map python3 flow/def2gds.py)

$(SPARE_BUILD)/$(1)/images/$(TOP).png: $(SPARE_BUILD)/$(1)/final/$(TOP).def flow/image.tcl
	@mkdir -p $$(dir $$@)
	FLOW_VIEWS=$(SPARE_BUILD)/$(1)/views IMAGE_DEF=$(SPARE_BUILD)/$(1)/final/$(TOP).def IMAGE_PNG=$$@ IMAGE_RESOLUTION=3.0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(SPARE_BUILD)/$(1)/image.log 2>&1

eco-spare-$(1): $(SPARE_BUILD)/$(1)/final/$(TOP).gds $(SPARE_BUILD)/$(1)/images/$(TOP).png
endef
# Left out where the release's own rules are pointed at an ECO folder, which the own checks do
ifeq ($(filter $(ECO_BUILD)/% $(ORDER_BUILD)/% $(SPARE_BUILD)/%,$(BUILD)),)
$(eval $(call spare_layout,a,$(ORDER_BUILD)/a,A))
$(eval $(call spare_layout,b,$(ORDER_BUILD)/b,B))
endif

# Distance of every logic cell to the nearest group, and the contents and ties of every group, on both layouts
eco-spare-distance: eco-spare
	set -o pipefail; python3 scripts/spare_groups.py measure $(SPARE_BUILD)/a/final/$(TOP).def --lef $(SPARE_LEFS) \
	  --limit $(SPARE_LIMIT) --contents $(SPARE_CONTENTS) | tee $(SPARE_BUILD)/a/reports/spare_distance.txt
	set -o pipefail; python3 scripts/spare_groups.py measure $(SPARE_BUILD)/b/final/$(TOP).def --lef $(SPARE_LEFS) \
	  --limit $(SPARE_LIMIT) --contents $(SPARE_CONTENTS) | tee $(SPARE_BUILD)/b/reports/spare_distance.txt

# The distance check must fail on release 1.2's layout, which has no spares, and on a copy of revision A's 1.3
# layout with one group taken out and one tie broken
eco-spare-distance-test: eco-spare-a
	bash $(SPARE_DIR)/distance_test.sh $(ORDER_BUILD)/a/final/$(TOP).def $(SPARE_BUILD)/a/final/$(TOP).def \
	  $(SPARE_BUILD)/distance_test "$(SPARE_LEFS)" $(SPARE_LIMIT) $(SPARE_CONTENTS)

# Tables of the groups for the integration notes, committed with the layouts they describe; the check writes them
# afresh and compares them with the committed ones
SPARE_TABLES ?= doc
eco-spare-tables: eco-spare
	python3 scripts/spare_groups.py measure $(SPARE_BUILD)/a/final/$(TOP).def --lef $(SPARE_LEFS) \
	  --limit $(SPARE_LIMIT) --contents $(SPARE_CONTENTS) --revision A --source "revision A's final DEF" \
	  --table $(SPARE_TABLES)/spare_groups_a.rst > /dev/null
	python3 scripts/spare_groups.py measure $(SPARE_BUILD)/b/final/$(TOP).def --lef $(SPARE_LEFS) \
	  --limit $(SPARE_LIMIT) --contents $(SPARE_CONTENTS) --revision B --source "revision B's final DEF" \
	  --table $(SPARE_TABLES)/spare_groups_b.rst > /dev/null

.PHONY: eco-spare-tables-check
eco-spare-tables-check: eco-spare
	@mkdir -p $(SPARE_BUILD)/tables
	$(MAKE) eco-spare-tables SPARE_TABLES=$(SPARE_BUILD)/tables
	diff doc/spare_groups_a.rst $(SPARE_BUILD)/tables/spare_groups_a.rst
	diff doc/spare_groups_b.rst $(SPARE_BUILD)/tables/spare_groups_b.rst
	@echo "eco-spare-tables-check: the committed tables match both layouts"

# Own checks of one layout, by the release's own rules pointed at its folder
spare_own_make = $(MAKE) REVISION=$(2) BUILD=$(SPARE_BUILD)/$(1) $(3) \
  -o $(SPARE_BUILD)/$(1)/final/$(TOP).def -o $(SPARE_BUILD)/$(1)/final/$(TOP).v -o $(SPARE_BUILD)/$(1)/final/$(TOP).odb \
  -o $(SPARE_BUILD)/$(1)/final/$(TOP).gds -o $(SPARE_BUILD)/$(1)/results/8_detail_place.odb

eco-spare-views: eco-spare
	$(call spare_own_make,a,A,) views
	$(call spare_own_make,b,B,REVISION_A_BUILD=$(SPARE_BUILD)/a) views

eco-spare-checks-a: eco-spare-a
	@failed=""; \
	for check in $(ECO_OWN_CHECKS_A); do \
	  $(call spare_own_make,a,A,) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-spare-checks-a: failed:$$failed" >&2; exit 1; fi; \
	echo "eco-spare-checks-a: all passed"

eco-spare-checks-b: eco-spare-b eco-spare-a
	@failed=""; \
	for check in $(ECO_OWN_CHECKS_B); do \
	  $(call spare_own_make,b,B,REVISION_A_BUILD=$(SPARE_BUILD)/a) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-spare-checks-b: failed:$$failed" >&2; exit 1; fi; \
	echo "eco-spare-checks-b: all passed"

# Picture of revision A's groups over the whole layout
SPARE_IMAGE := doc/images/aclr_sem_spares.png
eco-spare-a: $(SPARE_IMAGE)
$(SPARE_IMAGE): $(SPARE_BUILD)/a/final/$(TOP).def $(SPARE_DIR)/image.tcl
	@mkdir -p $(dir $@)
	FLOW_VIEWS=$(SPARE_BUILD)/a/views IMAGE_DEF=$(SPARE_BUILD)/a/final/$(TOP).def IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init $(SPARE_DIR)/image.tcl > $(SPARE_BUILD)/a/image_spares.log 2>&1

# Release 1.3 from a clean build: both spare layouts, both sign-off configurations side by side at half the
# threads each, and meanwhile the distance check, its test, the tables' check and the own checks of both layouts;
# every check runs, and any failure fails the target at the end
SPARE_SIGNOFF_JOBS ?= 4
eco-spare-signoff:
	rm -rf $(SPARE_BUILD) build/signoff/eco3_a build/signoff/eco3_b
	$(MAKE) eco-spare THREADS=$(THREADS)
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/$(TOP)_eco3.toml --out build/signoff/eco3_a -j $(SPARE_SIGNOFF_JOBS) $(SPARE_SIGNOFF_ARGS) \
	  > build/signoff/eco3_a.log 2>&1 & a=$$!; \
	signoff run signoff/$(TOP)_revb_eco3.toml --out build/signoff/eco3_b -j $(SPARE_SIGNOFF_JOBS) $(SPARE_SIGNOFF_ARGS) \
	  > build/signoff/eco3_b.log 2>&1 & b=$$!; \
	$(MAKE) eco-spare-distance || failed="$$failed eco-spare-distance"; \
	$(MAKE) eco-spare-distance-test || failed="$$failed eco-spare-distance-test"; \
	$(MAKE) eco-spare-tables-check || failed="$$failed eco-spare-tables-check"; \
	$(MAKE) eco-spare-checks-a THREADS=2 || failed="$$failed checks-a"; \
	$(MAKE) eco-spare-checks-b THREADS=2 || failed="$$failed checks-b"; \
	wait $$a || failed="$$failed sign-off-a"; \
	wait $$b || failed="$$failed sign-off-b"; \
	tail -n 1 build/signoff/eco3_a.log build/signoff/eco3_b.log; \
	if [ -n "$$failed" ]; then echo "make eco-spare-signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make eco-spare-signoff: all passed"
