# laypnr settings for every layout stage

# Estimate wires by the platform's extraction rules, so that placement-stage timing foretells extraction
set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# Bound the tree builder's skew, which it would otherwise spend on timing
set ::clock_tree_options [list -max_skew $::clock_max_skew]

# Revision B keeps revision A's logic, which sign-off's frozen check compares: repairs only size and buffer. A grade
# lays out both revisions from its own synthesis, with nothing to keep.
if {[info exists ::flow_revision] && $::flow_revision eq "B" && !$::flow_grade} {
  set_opt_config -keep_logic 1
}
