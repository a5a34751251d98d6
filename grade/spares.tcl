# Spare groups of the grade, placed at the targets that scripts/spare_groups.py planned on the detailed placement,
# with the contents and ties of release 1.3's groups

source flow/common.tcl

load_stage 8_detail_place
set_dont_use $dont_use
set block [ord::get_db_block]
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

# Every placed cell stays where it is while the groups are legalized beside them
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Create each group at its target, its cells side by side in two rows, inputs tied to its own tie cell. Every cell
# but the flops is kept from now on; the tree builder stops at a kept flop, so the flops are kept after the tree.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created {}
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
    if {![string match *__df* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    lappend created $inst
  }
  dict for {level net} $tie_nets {
    $net setSigType SIGNAL
    $net setDoNotTouch 1
  }
}
puts "spares: created [llength $created] cells in [llength $spare_targets] groups"

global_connect
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
tee -variable placement_log -quiet {check_placement -verbose}
if {[regexp {\[ERROR} $placement_log]} {
  puts $placement_log
  error "spares: the placement is not legal"
}
require_supplies 8_spares

# How far legalization moved each group from its target
set report [open $reports/8_spares.groups.txt w]
puts $report "# group kind target_x target_y x0 y0 x1 y1"
set farthest 0.0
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
  set farthest [expr {max($farthest, abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y))}]
  puts $report [format "%s %s %.2f %.2f %.2f %.2f %.2f %.2f" $group $kind $x $y $x0 $y0 $x1 $y1]
}
close $report
puts [format "spares: group centres at most %.1f um from their targets" $farthest]
# The plan's radius leaves 15 um for legalization under the 250 um goal
if {$farthest > 15.0} {
  error [format "spares: a group landed %.1f um from its target, more than the plan allows for" $farthest]
}

report_stage_timing 8_spares
save_stage 8_spares
