# Ring stop reset crossings: repair of the touched nets at one corner

source flow/eco.tcl
source eco/ring_reset/common.tcl

set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
open_routed $::env(ECO_STAGE_IN) $corner
report_corner ${stage}_before $corner
set block [ord::get_db_block]

set listing [open $results/$::env(ECO_STAGE_IN).touched.txt]
set touched [dict create]
foreach name [split [string trim [read $listing]] \n] {
  dict set touched $name 1
}
close $listing

begin_edits
set released [lmap inst [$block getInsts] { $inst getName }]
lock_released
protect_untouched [dict keys $touched]
set before [llength [$block getInsts]]

# Hold at the fast corner with the scan enable free, so that shift paths are padded too; slew, load and setup at
# the slow one with both scan controls free, as the release's repair did
if {$corner eq "fast"} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 $scan_enable
} else {
  set scan_controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_controls
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  set_case_analysis 0 $scan_controls
  repair_timing -setup -setup_margin $setup_margin
}
if {[llength [$block getInsts]] != $before} {
  clear_fill_around [cells_on_nets [dict keys $touched]] 4.0
  detailed_placement
}
unprotect_untouched
unlock_released

route_changes $stage
write_changes $stage {} {} $released {}
write_touched $stage [touched_nets $touched $released]
report_corner $stage $corner
save_stage $stage
if {$corner eq "slow"} {
  require_no_limit_violations $stage
}

# The last stage also leaves the layout without fill and decap cells, under the name that the floorplan
# check reads
if {$stage eq "13_eco_slew"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
  write_db $results/8_detail_place.odb
  write_def $results/8_detail_place.def
}
