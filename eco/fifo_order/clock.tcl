# Clock leaf of the ECO registers

source flow/eco.tcl
source eco/ring_reset/common.tcl

open_routed e1_edit slow
report_corner e1_clock_before slow
set block [ord::get_db_block]

set listing [open $results/e1_edit.touched.txt]
set touched [dict create]
foreach name [split [string trim [read $listing]] \n] {
  dict set touched $name 1
}
close $listing

begin_edits
set released [lmap inst [$block getInsts] { $inst getName }]
lock_released

# Registers that the ECOs of both releases added in the clk domain
# Release 1.1 hung its registers on the nearest leaf of the tree, and one leaf of the ring stop then drove the
# slowest clock-pin edge of the block. They move, with this release's, to a leaf buffer of their own.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach input {A CLK} {
      set iterm [$driver findITerm $input]
      if {$iterm ne "NULL" && $iterm ne ""} break
    }
    set net [$iterm getNet]
  }
  return ""
}

set listing [open $::env(ECO_REGISTERS)]
set moved {}
foreach name [split [string trim [read $listing]] \n] {
  set inst [find_instance [string map {[ \\[ ] \\]} $name]]
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
    lappend moved $inst
  }
}
close $listing
if {[llength $moved] == 0} {
  error "eco: no register of the ECOs is clocked by clk"
}

# Feed the new leaf from the trunk that feeds most of the registers' present leaves
set trunks [dict create]
foreach inst $moved {
  set leaf [[$inst findITerm CLK] getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr trunks [[[[$iterm getInst] findITerm A] getNet] getName]
    }
  }
}
set trunk [lindex [lsort -stride 2 -index 1 -integer -decreasing $trunks] 0]
puts "eco: [llength $moved] registers move to a leaf of their own on $trunk ([dict size $trunks] trunks before)"

# Drive the leaf with the buffer of the tree's other leaves
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_eco_leaf_clk]
set leaf [odb::dbNet_create $block clknet_eco_leaf_clk]
$leaf setSigType CLOCK
reconnect $buffer A [$block findNet $trunk]
reconnect $buffer X $leaf
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  reconnect $inst CLK $leaf
}

# Place the buffer at the middle of its registers
set x 0
set y 0
foreach inst $moved {
  lassign [$inst getLocation] left bottom
  incr x $left
  incr y $bottom
}
$buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
$buffer setPlacementStatus PLACED
clear_fill_around [list $buffer] 60.0
detailed_placement
unlock_released

route_changes e1_clock
write_changes e1_clock {} {} $released {}
write_touched e1_clock [touched_nets $touched $released]
report_corner e1_clock slow
save_stage e1_clock
