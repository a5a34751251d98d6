# Extraction, timing at both corners and the final views

source flow/common.tcl

set ::clock_tree_built 1
load_stage 13_eco_slew $closing_corners
set block [ord::get_db_block]
set final $::env(FLOW_FINAL)
file mkdir $final

# Write the views before extraction, which drops the router's patches
write_db $final/aclr_sem.odb
write_def $final/aclr_sem.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final/aclr_sem.v

# Timing on wires extracted with each corner's own rules; the ECO stages time each corner alone as sign-off does,
# so the figures here, with both corners in one session, may differ from theirs by the port budgets' reference
foreach corner $closing_corners {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules($corner)
  write_spef $reports/14_final.$corner.spef
}
foreach corner $closing_corners {
  read_spef -corner $corner $reports/14_final.$corner.spef
}
read_constraints $func_sdc
report_stage_timing 14_final given
foreach corner $closing_corners {
  report_clock_latency -corner $corner > $reports/14_final.latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_final.limits.txt
report_design_area > $reports/14_final.area.txt
puts "final: views in $final"
