# Clock leaves at the typical corner

source flow/eco.tcl

# Time the layout at tt with nominal wires, as sign-off judges the clock-pin slew
set corner_libs(typical) $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set extraction_rules(typical) $rules_dir/rules.openrcx.sky130A.nom.calibre
read_libraries typical
read_db $::env(LEAVES_LAYOUT)
extract_corner typical $::env(LEAVES_SPEF)
read_constraints $func_sdc

# List every net that drives register clock pins: its driver, sinks and the slowest sink slew
set report [open $::env(LEAVES_REPORT) w]
puts $report "# net driver master sinks max_slew_ps x y"
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} continue
  dict lappend leaves [get_full_name $net] $pin
}
set rows {}
dict for {name pins} $leaves {
  set worst 0.0
  foreach pin $pins {
    foreach transition {rise fall} {
      set slew [get_property -object_type pin $pin slew_max_$transition]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  set net [[ord::get_db_block] findNet $name]
  set driver "-"
  set master "-"
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set driver [$inst getName]
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
    }
  }
  lappend rows [list $name $driver $master [llength $pins] [format %.1f [expr {$worst * 1000.0}]] \
    [format %.1f [expr {$x / 1000.0}]] [format %.1f [expr {$y / 1000.0}]]]
}
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts $report [join $row " "]
}
close $report
puts "leaves: [llength $rows] clock nets written to $::env(LEAVES_REPORT)"
