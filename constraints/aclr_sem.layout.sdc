# aclr_sem functional mode, the constraints that the layout stages time
#
# The sign-off constraints, and the SRAMs' read allowance, which the layout must meet but their typical-only timing
# model hides: the specification plans for a read delay of up to 3 ns at ss, and the model times 0.34 to 0.53 ns.
# Every read arc is assigned 3 ns and a guard band here, so that placement and repair see each path from an SRAM's
# read data at least as the read allowance check judges it. Sign-off and the hand-off views read the sign-off
# constraints alone.

source constraints/aclr_sem.func.sdc

# 3.0 ns after the SDC's late derate of 1.10 on the macros, and 0.2 ns more as a guard band for the repairs on the
# routed layout, which judge their new wires by estimate. At the slow corner, which the flow loads alone or beside the
# fast one.
set read_allowance [expr {(3.0 + 0.2) / 1.10}]
set read_corner [expr {[info exists ::loaded_corners] && [llength $::loaded_corners] > 1 ? [list -corner slow] : {}}]
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  set name [get_full_name $macro]
  foreach port {0 1} {
    set_assigned_delay -cell -max {*}$read_corner -from [get_pins $name/clk$port] -to [get_pins $name/dout$port*] \
      $read_allowance
  }
}
