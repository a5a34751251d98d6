# Read hand-off constraints on the final netlist, alone

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)

read_liberty $corner_libs($corner)
foreach master $sram_masters {
  read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design aclr_sem
read_sdc $::env(VIEWS_SDC)

# Report what the constraints hold
puts "views_sdc_read: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
check_setup -verbose
puts "views_sdc_read: done"
