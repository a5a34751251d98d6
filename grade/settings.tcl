# Flow settings of the 83.3 MHz grade, sourced after flow/settings.tcl, whose values they replace
#
# The grade is a new layout of either revision from the grade's synthesis, in the die, core, notch, signal pins
# and met5 straps of that revision's release 1.3 layout (FLOW_FLOORPLAN_DEF), with the SRAMs where that layout
# has them. The floorplan, power grid and pin stages fail on any difference from it.

# clk at 12.0 ns, every other number of the constraints as in the releases, and the SRAMs' read allowance
set func_sdc constraints/aclr_sem_83mhz.layout.sdc

# The released layout whose outline, macros, pins and met5 the grade keeps
set floorplan_def $::env(FLOW_FLOORPLAN_DEF)

# Spare groups, as in release 1.3, are placed after detailed placement and legalized before the clock tree; their
# flops are kept only once the tree and its repair are done
set cts_input 8_spares
set spare_flop_pattern spare_g*_df*

# Setup repair aims at sign-off's goal of +0.3 ns in func at ss, which with the read allowance above is also the
# margin of the SRAM read check
set setup_margin 0.3

# No flip-flop with an enable pin, as in the grade's synthesis: the scan twin of one has a setup time of about
# 0.95 ns at ss, against 0.43 ns for a scan flip-flop behind a multiplexer, and the SRAM reads need the difference
lappend dont_use sky130_fd_sc_hd__edfxtp_1

# Revision B has 229 um less below the trace banks, and the accumulator's channel between their rows filled until
# global routing overflowed there (58 over capacity in a 60 x 100 um spot, all in that channel): place for routes too
if {$flow_revision eq "B"} {
  lappend global_place_options -routability_driven
}
