# Power grid

source flow/common.tcl

# Revision B's netlist comes with its scan flops, so it has no scan stage; a grade's has one in both revisions
if {$flow_revision eq "B" && !$flow_grade} {
  load_stage 2_floorplan
} else {
  load_stage 3_scan_swap
}
set block [ord::get_db_block]

# Supply nets of the cells and the SRAMs
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Horizontal met5 straps of a DEF as {net width y left right} in um
proc met5_straps {path} {
  set straps {}
  set listing [open $path]
  set inside 0
  while {[gets $listing line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    } elseif {[string match "SPECIALNETS *" $line]} {
      set inside 1
    } elseif {[string match "END SPECIALNETS*" $line]} {
      break
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*- (\S+)} $line -> net]} {
      continue
    } elseif {[regexp {(?:ROUTED|NEW) met5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)} $line -> \
        width x0 y0 x1 y1]} {
      if {$x1 eq "*"} { set x1 $x0 }
      if {$y1 eq "*"} { set y1 $y0 }
      if {$y0 != $y1 || ![info exists units]} {
        error "pdn: cannot read the met5 strap of $net in $path: $line"
      }
      lappend straps [list $net [expr {$width / double($units)}] [expr {$y0 / double($units)}] \
        [expr {min($x0, $x1) / double($units)}] [expr {max($x0, $x1) / double($units)}]]
    }
  }
  close $listing
  if {![llength $straps]} {
    error "pdn: no met5 straps in $path"
  }
  return $straps
}

# Core grid: rails on met1, met4 straps in the channels, met5 straps over the whole block as its supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
if {$flow_revision eq "B" || $flow_grade} {
  # Start the met5 pattern with revision A's first core strap that lies wholly inside the new core, so that every
  # strap keeps its place on the chip's grid; a grade starts it as its released layout does
  set source_def [expr {$flow_grade ? $floorplan_def : $revision_a_def}]
  set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
  set first {}
  foreach strap [lsort -real -index 2 [met5_straps $source_def]] {
    lassign $strap net width y left
    if {$left == $core_left && $y - $width / 2 >= $core_bottom} {
      set first $strap
      break
    }
  }
  if {$first eq ""} {
    error "pdn: revision A has no met5 core strap inside the new core"
  }
  lassign $first first_net width first_y
  set start [expr {$first_net eq $power_net ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid core_grid -layer met5 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$first_y - $core_bottom}] -starts_with $start
} else {
  add_pdn_stripe -grid core_grid -layer met5 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
}
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs: their met4 supply stripes lie inside an obstruction frame up to met4, so only met5 reaches them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Fail on a supply pin off its net or a supply net in more than one piece
require_supplies 4_pdn -floorplanning

# Count the met5 vias onto each SRAM, so that a macro left unconnected fails here already
foreach inst [macro_instances] {
  set box [$inst getBBox]
  foreach net [list $power_net $ground_net] {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "pdn: [$inst getName] has no via onto its $net stripes"
    }
    puts "pdn: [$inst getName] $net $vias vias"
  }
}

save_stage 4_pdn

# Compare the met5 straps with revision A's that lie inside the new core
if {$flow_revision eq "B" && !$flow_grade} {
  set kept {}
  set dropped 0
  foreach strap [met5_straps $revision_a_def] {
    lassign $strap net width y
    if {$y - $width / 2 >= $core_bottom} {
      lappend kept [format "%s %.3f %.3f %.3f %.3f" {*}$strap]
    } else {
      incr dropped
    }
  }
  set drawn [lmap strap [met5_straps $results/4_pdn.def] { format "%s %.3f %.3f %.3f %.3f" {*}$strap }]
  set missing {}
  foreach strap $kept {
    if {$strap ni $drawn} { lappend missing $strap }
  }
  set extra {}
  set repairs {}
  foreach strap $drawn {
    if {$strap in $kept} continue
    if {[lindex $strap 3] == $core_left} {
      lappend extra $strap
    } else {
      lappend repairs $strap
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "pdn: met5 differs from revision A, missing {[lrange $missing 0 4]}, added {[lrange $extra 0 4]}"
  }
  puts "pdn: [llength $kept] met5 straps where revision A has them, $dropped of revision A's lie below the new core"

  # Channel repairs stop short of the block's edges and so are no supply pins of the chip's grid
  foreach strap $repairs {
    puts "pdn: met5 channel strap not in revision A: $strap"
  }
}

# A grade keeps every met5 shape of its released layout, the SRAM grid's included: fail on any difference
if {$flow_grade} {
  set kept [lsort [lmap strap [met5_straps $floorplan_def] { format "%s %.3f %.3f %.3f %.3f" {*}$strap }]]
  set drawn [lsort [lmap strap [met5_straps $results/4_pdn.def] { format "%s %.3f %.3f %.3f %.3f" {*}$strap }]]
  if {$kept ne $drawn} {
    set missing [lmap strap $kept { if {$strap ni $drawn} { set strap } else continue }]
    set extra [lmap strap $drawn { if {$strap ni $kept} { set strap } else continue }]
    error "pdn: met5 differs from $floorplan_def, missing {[lrange $missing 0 4]}, added {[lrange $extra 0 4]}"
  }
  puts "pdn: [llength $drawn] met5 straps, each where $floorplan_def has it"
}
