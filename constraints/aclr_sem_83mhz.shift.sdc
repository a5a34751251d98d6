# aclr_sem scan shift mode, 83.3 MHz grade
# Scan shift stays at 25 MHz in the grade, so these are release 1.3's shift constraints unchanged: no number
# here follows from the functional clk period. The crossing bound of 10.0 ns stays below one clk period at 12.0 ns.

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan on: shifting has scan_mode and scan_en high, which bypasses the reset synchronizers, opens the clock gates and puts every scan mux on its scan input.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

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

# Ports of the clk domain
set clk_inputs [get_ports {iq_valid iq_i[*] iq_q[*] iq_span_start lo_ack lo_ack_span[*] rd_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {lo_req lo_span[*] rd_valid rd_data[*] rd_index[*] flag_done flag_limit_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 16.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 16.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Ports of the ring_clk domain, north and west edges
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Resets, asynchronous to both clocks
set_input_delay {*}$clk_outside -max 16.0 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
# Bound the resets to one shift period less its uncertainty: they reach every register through the bypassed
# synchronizers in this mode, and a reset released between shift edges must settle before the next one.
set_max_delay -ignore_clock_latency 39.6 -from [get_ports {rst_n ring_rst_n}]
# Leave their removal out, as the resets are held inactive while the chains shift.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock-domain crossings
# Bound the ring stop's crossings into ring_clk to less than one clk period, so that the bits of a synchronized FIFO pointer arrive together.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the crossings into clk in the same way.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the unrelated clocks, whose synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold in the other direction for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
