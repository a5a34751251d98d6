# Unit test of the streaming FFT

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/fft
BUILD ?= $(ROOT)/build/fft
PDK_ROOT ?= /opt/pdk
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACRO := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
THREADS ?= 2
SEED ?= 1

RTL := $(ROOT)/rtl/aclr_fft.sv $(ROOT)/rtl/aclr_fft_butterfly.sv $(ROOT)/rtl/aclr_fft_stage.sv \
       $(ROOT)/rtl/aclr_fft_stage_sram.sv $(ROOT)/rtl/aclr_fft_twiddle.sv $(ROOT)/rtl/aclr_fft_twiddle_rom.sv \
       $(ROOT)/rtl/aclr_clock_gate.sv $(ROOT)/rtl/aclr_sram256.sv

# Build with copies of RTL files, such as mutants, in place of those of the same name
RTL_COPIES ?=
ifneq ($(filter-out $(notdir $(RTL)),$(notdir $(RTL_COPIES))),)
$(error $(filter-out $(notdir $(RTL)),$(notdir $(RTL_COPIES))) is no RTL file of this unit)
endif
RTL := $(filter-out $(addprefix $(ROOT)/rtl/,$(notdir $(RTL_COPIES))),$(RTL)) $(abspath $(RTL_COPIES))

MODELS := $(BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v
SOURCES := $(HERE)/tb_aclr_fft.sv $(RTL) $(MODELS)

.PHONY: all test-256 test-128 lint clean

all: test-256 test-128

# Copy the memory model with its read and write messages turned off
$(BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v: $(MACRO)
	@mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# Write the golden vectors
$(BUILD)/n%/expect.hex: $(HERE)/fft_golden.py
	python3 $< --points $* --seed $(SEED) --output $(BUILD)/n$*

# Build the Verilator model
$(BUILD)/n%/obj_dir/Vtb_aclr_fft: $(SOURCES)
	@echo "building the N=$* testbench with Verilator"
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DUNIT_DELAY=#0 --top tb_aclr_fft -GFFT_POINTS=$* \
	  --Mdir $(BUILD)/n$*/obj_dir $(SOURCES) > $(BUILD)/n$*/verilator.log 2>&1 || (tail -30 $(BUILD)/n$*/verilator.log; exit 1)

# Run with an aligned framer and with a delayed one
test-256 test-128: test-%: $(BUILD)/n%/expect.hex $(BUILD)/n%/obj_dir/Vtb_aclr_fft
	@echo "running N=$* with in_first at the slot boundary"
	$(BUILD)/n$*/obj_dir/Vtb_aclr_fft +vectors=$(BUILD)/n$* +framer_delay=0
	@echo "running N=$* with in_first 3 cycles after the slot boundary"
	$(BUILD)/n$*/obj_dir/Vtb_aclr_fft +vectors=$(BUILD)/n$* +framer_delay=3

# Check the RTL alone
# The unused bits are the rounded-off low bits and the unused read port 0.
lint:
	for points in 256 128; do \
	  echo "linting N=$$points"; \
	  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD -GFFT_POINTS=$$points --top aclr_fft \
	    $(HERE)/lint.vlt $(filter-out %aclr_sram256.sv,$(RTL)) $(CELLS)/sky130_fd_sc_hd__blackbox.v || exit 1; \
	done

clean:
	rm -rf $(BUILD)/n128 $(BUILD)/n256 $(BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
