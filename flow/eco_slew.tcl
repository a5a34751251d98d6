# Slew, load and setup repair at the slow corner on the routed layout

source flow/eco.tcl

open_routed 12_eco_hold slow
report_corner 13_eco_slew_before slow

# Repair slew and load to a margin under the limits, and setup to its margin, with the scan controls free, whose
# nets the functional mode holds constant and so leaves unchecked
start_edits
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin $setup_margin

# Repair again what setup repair's rebuilt logic left over the margin
unset_case_analysis $scan_controls
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 $scan_controls
finish_edits 13_eco_slew

report_corner 13_eco_slew slow
save_stage 13_eco_slew
require_no_limit_violations 13_eco_slew
