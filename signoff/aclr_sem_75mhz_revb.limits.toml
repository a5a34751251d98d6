# ACLR and spectral-emission-mask engine, 75 MHz part of release 2.1, revision B: limits from the specification
kind = "block"
kit = "sky130hd"

# planned size 40,000 cells; ceiling at twice that
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# down-converter samples, west edge
[[timing.port]]
name = ["iq_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

# retune handshake with the LO controller, west edge
[[timing.port]]
name = ["lo_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# trace readout to the acquisition memory controller, south edge
[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# done and limit-fail flags to the trigger block, notch edges
[[timing.port]]
name = ["flag_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

# register ring, north edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# sustained throughput: one N-bin frame every N cycles
[[goal]]
figure = "bench_cycles_per_bin"
max = 1.0

# segment mapper: at most 3 cycles per trace point
[[goal]]
figure = "bench_mapper_cycles_per_point"
max = 3.0

# last FFT bin of a frame to its last trace write
[[goal]]
figure = "bench_bin_to_write_cycles"
max = 10

# revision B outline: the south edge moved north to about 47% utilization, bounding box 2,940 x 2,611 um
[[goal]]
figure = "die_area_um2"
max = 7676340
