# Ring stop reset crossings: the patched gates on the released layout

source flow/eco.tcl
source eco/ring_reset/common.tcl

read_libraries slow
read_db $::env(ECO_START)
extract_corner slow $reports/e1_edit_before.slow.spef
read_constraints $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]
source $::env(ECO_PLAN)
report_corner e1_edit_before slow

begin_edits

# Hold every released cell where it stands; only the new gates are placed
set released [lmap inst [$block getInsts] { $inst getName }]
set dead_before [unread_gates]
lock_released

# Scan chains of the release
set chains [read_chains $::env(ECO_CHAINS)]

# Take out the removed registers, closing their chains behind them
set removed {}
foreach name $eco_remove {
  set inst [find_instance $name]
  set chains [unstitch $chains $inst]
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# Create the patch's cells; registers as their scan twins, like every flop of the release
set unit_middle [unit_centre u_ring.]
set created {}
foreach entry $eco_add {
  lassign $entry name master
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> flop]} {
    set master sky130_fd_sc_hd__s$flop
  }
  set handle [[ord::get_db] findMaster $master]
  if {$handle eq "NULL" || $handle eq ""} {
    error "eco: no master $master for $name"
  }
  if {[$block findInst $name] ne "NULL" && [$block findInst $name] ne ""} {
    error "eco: an instance $name is already in the layout"
  }
  lappend created [odb::dbInst_create $block $handle $name]
}

# Connect what the plan names now; peers wait until the new cells have places
set deferred {}
set touched [dict create]
foreach entry $eco_connect {
  lassign $entry name pin target
  set inst [find_instance $name]
  set kind [lindex $target 0]
  if {$kind in {peer any port}} {
    lappend deferred [list $inst $pin $kind [lindex $target 1]]
    continue
  }
  set net [resolve_net $target]
  reconnect $inst $pin $net
  dict set touched [$net getName] 1
}

# Place each new cell at the middle of what it connects to, a few times over so that chains of new cells settle
foreach inst $created {
  $inst setLocation {*}$unit_middle
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $created {
    set centre [neighbour_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
    }
  }
}

# Clocks, resets and scan enables from the nearest released cell that has the same one
foreach entry $deferred {
  lassign $entry inst pin kind candidates
  if {$kind eq "port"} {
    set net [nearest_copy $inst [[$block findBTerm $candidates] getNet]]
  } else {
    set net [nearest_net $inst $candidates [expr {$kind eq "any"}]]
  }
  reconnect $inst $pin $net
  dict set touched [$net getName] 1
}
foreach inst $created {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCE] ne ""} {
    set net [nearest_scan_enable $inst]
    reconnect $inst SCE $net
    dict set touched [$net getName] 1
  }
}

# New registers join the chain of their clock, behind the nearest flop that does not end it
set stitched {}
foreach inst $created {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCD] eq ""} continue
  lassign [stitch $chains $inst] chains chain behind
  lappend stitched [list [$inst getName] $chain $behind]
  foreach iterm [list [$inst findITerm SCD] [$inst findITerm Q]] {
    dict set touched [[$iterm getNet] getName] 1
  }
}

# Remove gates that nothing reads any more
set swept [sweep_unread $dead_before]

# Legalize the new cells among the locked ones, in room made by taking out the fill around them
clear_fill_around $created 12.0
detailed_placement

# Repair slew and load on the touched nets only, with the scan controls free as in the release's repair
set touched_nets [touched_nets $touched $released]
protect_untouched $touched_nets
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set before [llength [$block getInsts]]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 $scan_controls
if {[llength [$block getInsts]] != $before} {
  clear_fill_around [cells_on_nets $touched_nets] 4.0
  detailed_placement
}
unprotect_untouched
unlock_released

# Route the changed nets
route_changes e1_edit

write_changes e1_edit $removed $swept $released $stitched
write_chains $chains $results/7_scan_chains.txt
write_touched e1_edit [touched_nets $touched $released]
report_corner e1_edit slow
save_stage e1_edit
