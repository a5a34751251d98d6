# Routed delays of one layout at one corner

source flow/common.tcl

# Load one corner alone
# With both corners in one session the fast file would take the slow corner's clock latencies in places.
set corner $::env(SDF_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(SDF_LAYOUT)

# Extract with the corner's rules, as the hand-off parasitics are
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules($corner)
write_spef $::env(SDF_SPEF)
read_spef $::env(SDF_SPEF)
read_constraints $::func_sdc

# Write every arc
# The timer leaves the set and reset arcs out of its paths, and the reset test needs their delays.
write_sdf -corner $corner -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)
puts "sdf: $corner delays of $::env(SDF_LAYOUT) in $::env(SDF_OUT)"
