# Picture of the spare groups over the layout

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(IMAGE_DEF)

# Highlight every spare cell, and number each group to its right
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares 0
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
  gui::highlight_inst [$inst getName] 0
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $x $y]
  incr spares
}
dict for {group places} $groups {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set x [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 22.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  gui::add_label $x $y $group "center" yellow 9
}
puts "image: $spares spare cells in [dict size $groups] groups"

# Draw the whole die with cells and macros, without wires
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 3.5 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
exit
