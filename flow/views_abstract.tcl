# Abstract of the final layout with the pins' antenna figures

source flow/common.tcl

read_libraries
read_db $::env(FLOW_FINAL)/aclr_sem.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
puts "views: abstract in $::env(VIEWS_ABSTRACT)"
