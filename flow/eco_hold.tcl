# Hold repair at the fast corner on the routed layout

source flow/eco.tcl

# Time the fast corner alone, on wires extracted with its own rules, as sign-off does; a session with both corners
# picks other reference registers for the port budgets and read hold about 0.1 ns better (run s04)
open_routed 11_detail_route fast
report_corner 12_eco_hold_before fast

# Pad the ends under the margin, with scan_en free so that the shift paths get hold repair too
start_edits
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 $scan_enable
finish_edits 12_eco_hold

report_corner 12_eco_hold fast
save_stage 12_eco_hold
