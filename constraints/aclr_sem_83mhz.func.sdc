# aclr_sem functional mode, 83.3 MHz grade
# Release 1.3's functional constraints with clk at 12.0 ns. Every number that follows from the clk period is
# derived again below; the port budgets stay in ns, as the specification keeps them.

# Clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan off: the functional mode has scan_mode and scan_en low, which keeps the reset synchronizers in the reset path and the scan muxes on their data inputs.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Board drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs are characterized at the typical corner only, so their own delays carry twice the margin.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# Slew limit
# Hold every net to 1 ns at most. This is also the limit of the SRAM address and mask pins, whose own 0.04 ns no cell of the kit can drive; their timing tables do not depend on slew.
set_max_transition 1.0 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Down-converter samples, west edge
set iq_inputs [get_ports {iq_valid iq_i[*] iq_q[*] iq_span_start}]
set_input_delay {*}$clk_outside -max 5.3 $iq_inputs
set_input_delay {*}$clk_outside -min 0.0 $iq_inputs

# Retune handshake with the LO controller, west edge
set lo_inputs [get_ports {lo_ack lo_ack_span[*]}]
set lo_outputs [get_ports {lo_req lo_span[*]}]
set_input_delay {*}$clk_outside -max 6.7 $lo_inputs
set_input_delay {*}$clk_outside -min 0.0 $lo_inputs
set_output_delay {*}$clk_outside -max 6.7 $lo_outputs
set_output_delay {*}$clk_outside -min 0.0 $lo_outputs

# Trace readout, south edge
set rd_inputs [get_ports rd_ready]
set rd_outputs [get_ports {rd_valid rd_data[*] rd_index[*]}]
set_input_delay {*}$clk_outside -max 6.0 $rd_inputs
set_input_delay {*}$clk_outside -min 0.0 $rd_inputs
set_output_delay {*}$clk_outside -max 6.0 $rd_outputs
set_output_delay {*}$clk_outside -min 0.0 $rd_outputs

# Flags to the trigger block, notch edges
set flag_outputs [get_ports {flag_done flag_limit_fail}]
set_output_delay {*}$clk_outside -max 5.3 $flag_outputs
set_output_delay {*}$clk_outside -min 0.0 $flag_outputs

# Register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports, west edge; chain 15 runs on ring_clk
set scan_clk_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 5.3 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 5.3 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outputs
set_input_delay {*}$ring_outside -max 5.3 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 5.3 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# Resets, asynchronous to both clocks
set_input_delay {*}$clk_outside -max 0.0 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
# Bound the resets to one clk period less its uncertainty: they are asynchronous and reach only the reset
# synchronizers in this mode. The bound counts from the mean clock arrival, which the input delay refers to.
# At 12.0 ns this is 12.0 - 0.4 = 11.6 ns (12.9 ns at 13.333 ns).
set_max_delay -ignore_clock_latency 11.6 -from [get_ports {rst_n ring_rst_n}]
# Leave their removal to the reset synchronizers, as the resets have no phase to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock-domain crossings
# Bound the ring stop's crossings into ring_clk to less than one clk period, so that the bits of a synchronized FIFO pointer arrive together.
# 10.0 ns stays below one clk period less its uncertainty at 12.0 ns (11.6 ns), as it did at 13.333 ns.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the crossings into clk in the same way.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the unrelated clocks, whose synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold in the other direction for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
