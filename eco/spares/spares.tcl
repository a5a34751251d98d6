# Spare groups on the release 1.2 layout

source flow/eco.tcl
source eco/ring_reset/common.tcl

read_libraries slow
read_db $::env(ECO_START)
read_constraints $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]
report_corner s1_spares_before slow
source $::env(SPARE_PLAN)

# One group: its cells, and the tie output that each input takes. Inputs are split over both outputs of the tie
# cell so that neither drives more than 13 pins; the flop with reset is held in reset, so that its output is known.
set spare_contents {
  conb_1  {}
  inv_2   {A LO}
  inv_4   {A LO}
  buf_4   {A LO}
  nand2_2 {A HI B HI}
  nor2_2  {A HI B HI}
  a21oi_2 {A1 HI A2 HI B1 HI}
  o21ai_2 {A1 HI A2 HI B1 HI}
  mux2_2  {A0 LO A1 LO S LO}
  xor2_2  {A LO B LO}
  dfxtp_1 {D LO CLK LO}
  dfrtp_1 {D LO CLK LO RESET_B LO}
}

begin_edits
set released [lmap inst [$block getInsts] { $inst getName }]
lock_released

# Create each group at its target, its cells side by side in two rows, inputs tied to its own tie cell
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created {}
set touched [dict create]
foreach target $spare_targets {
  lassign $target group x y kind
  set prefix spare_g$group
  set origin_x [expr {round(($x - 12.0) * $dbu)}]
  set origin_y [expr {round($y * $dbu)}]
  set tie_nets [dict create LO [odb::dbNet_create $block ${prefix}_lo] HI [odb::dbNet_create $block ${prefix}_hi]]
  set at 0
  set line 0
  foreach {short ties} $spare_contents {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$short]
    if {$master eq "NULL" || $master eq ""} {
      error "spares: no master sky130_fd_sc_hd__$short"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$short]
    if {$short eq "conb_1"} {
      [$inst findITerm LO] connect [dict get $tie_nets LO]
      [$inst findITerm HI] connect [dict get $tie_nets HI]
    }
    foreach {pin level} $ties {
      [$inst findITerm $pin] connect [dict get $tie_nets $level]
    }
    if {$at > 24000} {
      set at 0
      incr line
    }
    $inst setLocation [expr {$origin_x + $at}] [expr {$origin_y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    incr at [expr {[$master getWidth] + 920}]
    $inst setDoNotTouch 1
    lappend created $inst
  }
  dict for {level net} $tie_nets {
    $net setSigType SIGNAL
    $net setDoNotTouch 1
    dict set touched [$net getName] 1
  }
}
puts "spares: created [llength $created] cells in [llength $spare_targets] groups"

# Legalize the groups among the locked cells, in room made by taking out the fill around them
clear_fill_around $created 8.0
detailed_placement
unlock_released

# Report how far legalization moved each group from its target
set report [open $reports/s1_spares.groups.txt w]
puts $report "# group kind target_x target_y x0 y0 x1 y1"
foreach target $spare_targets {
  lassign $target group x y kind
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach inst $created {
    if {![string match spare_g${group}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
  }
  puts $report [format "%s %s %.2f %.2f %.2f %.2f %.2f %.2f" $group $kind $x $y $x0 $y0 $x1 $y1]
}
close $report

# Route the tie nets
route_changes s1_spares
write_changes s1_spares {} {} $released {}
write_touched s1_spares [dict keys $touched]
report_corner s1_spares slow
save_stage 13_eco_slew
require_no_limit_violations s1_spares

# The layout without fill and decap, under the name that the floorplan check reads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
write_db $results/8_detail_place.odb
write_def $results/8_detail_place.def
