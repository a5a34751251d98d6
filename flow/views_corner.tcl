# Parasitics and timing model of one corner

source flow/common.tcl

set corner $::env(VIEWS_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(FLOW_FINAL)/aclr_sem.odb

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules($corner)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# Write the model from the constraints without drivers
# A driving cell on a clock port would be counted into every arc of the model, and the top drives the ports itself.
read_constraints $::env(VIEWS_SDC)
write_timing_model -corner $corner -library_name $::env(VIEWS_LIBRARY) -cell_name aclr_sem $::env(VIEWS_LIB)
puts "views: $corner model in $::env(VIEWS_LIB), parasitics in $::env(VIEWS_SPEF)"
