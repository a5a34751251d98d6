# Global placement

source flow/common.tcl

load_stage 5_pins
require_clean_setup global_place
set_dont_use $dont_use

global_placement -timing_driven -density $place_density {*}$global_place_options

report_stage_timing 6_global_place
save_stage 6_global_place
