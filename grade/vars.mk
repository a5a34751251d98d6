# Variables of the 83.3 MHz grade's own make (GRADE=83mhz), set ahead of the revision's: its folder, its copy of the
# RTL, its constraints, and the release 1.3 layout of the same revision whose outline, pins and met5 it keeps, with
# the floorplan of that layout that the stages read, captured in a file of its own

GRADE_BUILD := build/grade
GRADE_REV := $(if $(filter B,$(REVISION)),b,a)
BUILD ?= $(GRADE_BUILD)/$(GRADE_REV)
RTL_FILES := $(addprefix $(GRADE_BUILD)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))
CONSTRAINTS := constraints/$(TOP)_83mhz
GRADE_RELEASE_DEF := build/eco/spares/$(GRADE_REV)/final/$(TOP).def
GRADE_FLOORPLAN_DEF := grade/floorplan_$(GRADE_REV).def
GRADE_LAYOUT_ENV = FLOW_REVISION=$(REVISION) FLOW_GRADE_SETTINGS=grade/settings.tcl FLOW_FLOORPLAN_DEF=$(GRADE_FLOORPLAN_DEF)
GRADE_FLOW_COMMON := grade/settings.tcl constraints/$(TOP).layout.sdc constraints/$(TOP).func.sdc $(GRADE_FLOORPLAN_DEF)
CTS_INPUT := 8_spares
# No flip-flop with an enable pin: its scan twin's setup at ss (about 0.95 ns) took the SRAM reads past their allowance
grade_empty :=
GRADE_SYNTH_DONT_USE := $(grade_empty) sky130_fd_sc_hd__edfxtp_1

# Clock of the own checks and hand-off views of a grade layout: the grade's 12.0 ns, or release 2.1's 13.333 ns, the
# specification's 75 MHz, with the releases' constraints and reports and views in folders of their own
CLOCK ?= 83mhz
ifeq ($(CLOCK),75mhz)
CHECK_CONSTRAINTS := constraints/$(TOP)
CHECK_SUFFIX := _75mhz
else ifneq ($(CLOCK),83mhz)
$(error CLOCK must be 83mhz or 75mhz, not $(CLOCK))
endif
