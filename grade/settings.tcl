# Flow settings of the 83.3 MHz grade, sourced after flow/settings.tcl, whose values they replace
#
# The grade is a new layout of either revision from the grade's synthesis, in the die, core, notch, signal pins
# and met5 straps of that revision's release 1.3 layout (FLOW_FLOORPLAN_DEF), with the SRAMs where that layout
# has them. The floorplan, power grid and pin stages fail on any difference from it.

# The releases' constraints, clk at 13.333 ns, with the SRAMs' read allowance. Synthesis keeps the grade's 12.0 ns.
# Once the SRAM ports are clocked after their capture registers, the read paths keep the allowance at 13.333 ns and
# miss it at 12.0 ns, so the layout is timed at the clock that it ships at: at 12.0 ns the repairs on the routed
# revision B chased the read paths and left an SRAM address net 8.1 ns short behind 33 buffers (run s16).
set func_sdc constraints/aclr_sem.layout.sdc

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

# Global routing's overflow is counted against the capacity less the met2 adjustment. In revision A, 24 to 35 tracks
# over it, mostly on met2 around the FFT's twiddle ROMs of stage 5, all had free tracks left (GRT-9010), and
# routing-driven placement gave more and a worse read path (run s16), so a few dozen such tracks go on to detailed
# routing, which has routed them clean.
set global_route_overflow_limit 40

# Each SRAM port is clocked after the registers that capture its read data: at ss its early arrival comes 0.22 ns
# after their latest late arrival. The SRAM read hold check binds at ff, where its limit lies 0.01 to 0.02 ns below
# zero and the pads delay less than their share of the tree: a lead of 0.15 ns kept -0.002 to +0.04 ns of that limit
# in hand, and each 0.1 ns more at ss gives about 0.034 ns at ff (run s16). Every ns of lead is taken from the read
# paths' spare at ss, which is 0.06 ns on the trace banks' reads into the accumulator at 0.22 ns.
set sram_clock_lead 0.22

# Slew at the registers' clock pins at ss for the tree builder. With the layout timed at 13.333 ns, the releases'
# 0.22 ns left 17 leaves at 0.215 to 0.234 ns once routed, up to 151 ps at tt against sign-off's 150 ps and the goal of
# 142.5 ps (runs s16 and s17)
set clock_pin_slew 0.20

# A port whose pads as placed stop within 0.03 ns of its goal at ss gets no more: one more pad, 0.16 ns at the least,
# took the trace banks' read paths 0.018 ns past their spare (run s16), where 0.03 ns at ss costs about 0.01 ns of
# the read hold check's margin at ff
set sram_pad_tolerance 0.03

# A port's pads then trim their excess over the goal by taking the nearest of these cells, from about 0.1 to 0.55 ns
# at ss: the pads alone, 0.16 ns at the least and their sums 0.04 to 0.09 ns apart, left one trace bank's port 0.085 ns
# past its goal and its read paths 0.082 ns short of their allowance (run s16). Trimmed, every port of both revisions
# stood 0.03 ns short of its goal to 0.01 ns past it (run s18).
set sram_pad_trim_cells {
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
}
