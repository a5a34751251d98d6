# Floorplan

source flow/common.tcl

read_libraries
if {$flow_revision eq "B" && !$flow_grade} {
  read_verilog $revision_a_netlist
} else {
  read_verilog $results/1_synth.v
}
link_design aclr_sem

set block [ord::get_db_block]
set db [ord::get_db]

# Revision B takes revision A's final netlist, whose logic the sign-off's frozen check holds it to, without
# revision A's clock tree and antenna diodes: every clock sink goes back onto its source's net, ahead of a tree of
# revision B's own
proc is_tree_cell {inst} {
  regexp {__(clk)?(buf|inv|dlybuf|dlygate)} [[$inst getMaster] getName]
}

proc strip_tree {source} {
  set sinks {}
  set cells {}
  set queue [list [list $source 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend cells $inst
        set odd [string match *inv* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$inverted ^ $odd}]]
          }
        }
      } else {
        if {$inverted} {
          error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] sits behind an odd number of inverters"
        }
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $source} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  foreach inst $cells {
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else continue }]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  return [llength $cells]
}

if {$flow_revision eq "B" && !$flow_grade} {
  set sources [list [$block findNet clk] [$block findNet ring_clk]]
  foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend sources [[$inst findITerm GCLK] getNet]
    }
  }
  set removed 0
  foreach net $sources {
    incr removed [strip_tree $net]
  }
  set diodes 0
  foreach inst [$block getInsts] {
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr diodes
    }
  }
  set dangling 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr dangling
    }
  }
  puts "floorplan: took $removed cells of revision A's clock tree, $diodes antenna diodes and $dangling unconnected nets out"
}

read_constraints $func_sdc
require_clean_setup floorplan

# Measure the cells, each flop as its scan twin, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    continue
  }
  set name [$master getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> flop]} {
    set master [$db findMaster sky130_fd_sc_hd__s$flop]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "floorplan: netlist cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

if {$flow_revision eq "A" && !$flow_grade} {
  # Size the L core from the area, then the die around it, both to whole tens of micrometres
  # The core of an L with the notch a quarter of the box, die width w, height a*w and margin m, has the area
  # 3a/4 w^2 - 3m(1+a)/2 w + 3m^2.
  set planned_area [expr {$outline_cell_area eq "measured" ? $cell_area : $outline_cell_area}]
  set core_l_area [expr {($planned_area + $macro_area) / ($target_utilization - $tap_share)}]
  set quadratic [expr {0.75 * $outline_aspect}]
  set linear [expr {1.5 * $core_margin * (1.0 + $outline_aspect)}]
  set constant [expr {3.0 * $core_margin * $core_margin - $core_l_area}]
  set exact_width [expr {($linear + sqrt($linear * $linear - 4.0 * $quadratic * $constant)) / (2.0 * $quadratic)}]
  set die_width [expr {10 * round($exact_width / 10.0)}]
  set die_height [expr {10 * round($exact_width * $outline_aspect / 10.0)}]
  lassign [notch_corner $die_width $die_height] notch_x notch_y
  set die_bottom 0
  puts "floorplan: outline $die_width x $die_height um, notch from ($notch_x, $notch_y)"
} else {
  # Read the die, the notch and the macro places of revision A's final layout, or for a grade of the released
  # layout of its own revision, whose die it keeps whole
  set source_def [expr {$flow_grade ? $floorplan_def : $revision_a_def}]
  set listing [open $source_def]
  set old_die {}
  set notch_boxes {}
  set old_macros [dict create]
  set old_tracks [dict create]
  set old_rows {}
  while {[gets $listing line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> old_dbu]} {
      continue
    } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0} $line -> x y orient count step]} {
      lappend old_rows [list $x $y $orient $count $step]
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set old_die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^TRACKS (X|Y) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)} $line -> axis start step layer]} {
      dict set old_tracks $layer $axis [list $start $step]
    } elseif {[string first sky130_sram_ $line] >= 0 &&
        [regexp {^\s*- (\S+) sky130_sram_\S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
      dict set old_macros $name [list $x $y $orient]
    } elseif {[regexp {^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      lappend notch_boxes [list $x0 $y0 $x1 $y1]
    } elseif {[string match "SPECIALNETS *" $line]} {
      break
    }
  }
  close $listing
  if {![info exists old_dbu] || [llength $old_die] != 4 || [llength $notch_boxes] != 1 || [dict size $old_macros] == 0 ||
      [dict size $old_tracks] == 0} {
    error "floorplan: $source_def lacks its units, its die, its one hard blockage, its macros or its tracks"
  }

  # Cut the strip off revision A's die
  lassign [lmap value $old_die { expr {$value / double($old_dbu)} }] die_left old_bottom die_width die_height
  if {$die_left != 0} {
    error "floorplan: revision A's die starts at x = $die_left um, not 0"
  }
  set die_bottom [expr {$flow_grade ? $old_bottom : $old_bottom + $south_strip}]

  # Fail if the notch differs from the one the later stages derive from the die's corner
  lassign [lmap value [lindex $notch_boxes 0] { expr {$value / double($old_dbu)} }] old_x old_y old_right old_top
  lassign [notch_corner $die_width $die_height] notch_x notch_y
  if {abs($old_x - $notch_x) > 1e-6 || abs($old_y - $notch_y) > 1e-6 || $old_right != $die_width || $old_top != $die_height} {
    error "floorplan: revision A's notch from ($old_x, $old_y) is not the one at ($notch_x, $notch_y)"
  }
  puts [format "floorplan: outline %g x %g um from y = %g um, notch from (%g, %g)" \
    $die_width [expr {$die_height - $die_bottom}] $die_bottom $notch_x $notch_y]
}

# Die, core and rows
initialize_floorplan -site $site \
  -die_area [list 0 $die_bottom $die_width $die_height] \
  -core_area [list $core_margin [expr {$die_bottom + $core_margin}] [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
if {$flow_revision eq "A" && !$flow_grade} {
  source $platform_dir/make_tracks.tcl
} else {
  # Lay every track where revision A has one, because the tool starts tracks at the die edge, and from the new edge
  # the horizontal ones would fall off revision A's pins and the cells' pin grid
  set bottom [expr {round($die_bottom * $old_dbu)}]
  dict for {layer axes} $old_tracks {
    if {![dict exists $axes X] || ![dict exists $axes Y]} {
      error "floorplan: revision A lacks the X or Y tracks of $layer"
    }
    lassign [dict get $axes X] x_start x_step
    lassign [dict get $axes Y] y_start y_step
    set y_first [expr {$y_start + $y_step * int(ceil(($bottom - $y_start) / double($y_step)))}]
    make_tracks $layer -x_offset [expr {$x_start / double($old_dbu)}] -x_pitch [expr {$x_step / double($old_dbu)}] \
      -y_offset [expr {($y_first - $bottom) / double($old_dbu)}] -y_pitch [expr {$y_step / double($old_dbu)}]
  }
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Cut the rows short of the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y * $dbu} continue
  set site_width [[$row getSite] getWidth]
  set sites [expr {($notch_x * $dbu - [$box xMin]) / $site_width}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $x $y $orient $direction $sites $spacing
}

# Keep cells and wires out of the notch
# On the pin layers the obstruction stands 0.5 um back from the notch's edges, so that the flag pins on those edges
# keep their clearance to it, which the pin placer asks of a wide obstruction; the strip is too narrow to route along.
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer $all_layers {
  set tech_layer [[$block getTech] findLayer $layer]
  set inset [expr {$layer in [list $pin_layer_horizontal $pin_layer_vertical] ? round(0.5 * $dbu) : 0}]
  odb::dbObstruction_create $block $tech_layer \
    [expr {round($notch_x * $dbu) + $inset}] [expr {round($notch_y * $dbu) + $inset}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Find the macros by name
proc find_macro {name} {
  foreach inst [macro_instances] {
    if {[string match "$name.*" [$inst getName]] || [string match "$name/*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro inside $name"
}

proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Put a top edge on the routing grid of the SRAM pins, at or below (down) or at or above (up) the given height
proc grid_top {limit direction} {
  global macro_row_pitch macro_row_offset
  set steps [expr {($limit - $macro_row_offset) / $macro_row_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-9) : ceil($steps - 1e-9)}]
  expr {$steps * $macro_row_pitch + $macro_row_offset}
}

proc place_sram {name x top {orient R0}} {
  lassign [macro_size $name] width height
  set x [expr {round($x / 0.005) * 0.005}]
  set y [expr {round(($top - $height) / 0.005) * 0.005}]
  place_macro -macro_name [[find_macro $name] getName] -location [list $x $y] -orientation $orient -exact
  [find_macro $name] setPlacementStatus FIRM
  puts [format "floorplan: %-10s at (%.3f, %.3f) %s" $name $x $y $orient]
}

if {$flow_revision eq "A" && !$flow_grade} {
  lassign [macro_size u_trace0] trace_width trace_height
  lassign [macro_size u_delay_hi] delay_width delay_height
  lassign [macro_size u_history] history_width history_height
  lassign [macro_size u_coeff] coeff_width coeff_height

  # South band: the trace banks as a 2x2 group under the notch, read ports facing the channel between the rows
  set east_x [expr {$core_right - $macro_edge_channel - $trace_width}]
  set west_x [expr {$east_x - $macro_spacing - $trace_width}]
  set lower_top [grid_top [expr {$south_macro_floor + $trace_height}] up]
  set upper_top [grid_top [expr {$notch_y - $corner_keepout}] down]
  place_sram u_trace0 $west_x $lower_top
  place_sram u_trace1 $east_x $lower_top
  place_sram u_trace2 $west_x $upper_top MX
  place_sram u_trace3 $east_x $upper_top MX

  # North-west arm: the delay lines below the ring strip on the notch side, history and coefficients lower, by the west pins
  set delay_top [grid_top [expr {$core_top - $ring_strip}] down]
  set delay_hi_x [expr {$notch_x - $macro_edge_channel - $delay_width}]
  set delay_lo_x [expr {$delay_hi_x - $macro_spacing - $delay_width}]
  place_sram u_delay_hi $delay_hi_x $delay_top
  place_sram u_delay_lo $delay_lo_x $delay_top

  set history_top [grid_top [expr {$delay_top - $delay_height - $fft_band}] down]
  set history_x [expr {$core_left + $macro_edge_channel}]
  set coeff_x [expr {$notch_x - $corner_keepout - $coeff_width}]
  place_sram u_history $history_x $history_top
  place_sram u_coeff $coeff_x $history_top
} else {
  # Put every macro where revision A has it
  set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {![dict exists $old_macros $name]} {
      error "floorplan: $name has no place in revision A"
    }
    lassign [dict get $old_macros $name] x y orient
    set x [expr {$x / double($old_dbu)}]
    set y [expr {$y / double($old_dbu)}]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orients $orient] -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu) || [$inst getOrient] ne [dict get $orients $orient]} {
      error "floorplan: $name did not land at ($x, $y) $orient"
    }
    puts [format "floorplan: %-10s at (%.3f, %.3f) %s" [lindex [split $name .] 0] $x $y [$inst getOrient]]
  }
  if {[dict size $old_macros] != [llength [macro_instances]]} {
    error "floorplan: revision A has [dict size $old_macros] macros, the netlist [llength [macro_instances]]"
  }
}

# Rows around the macros, then taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x 4 -halo_width_y 4

# A grade keeps the released layout's core: fail on any row that differs from it
if {$flow_grade} {
  set orient_names {R0 N MX FS MY FN R180 S}
  set new_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    if {[dict exists $orient_names $orient]} {
      set orient [dict get $orient_names $orient]
    }
    lappend new_rows [list $x $y $orient [$row getSiteCount] [$row getSpacing]]
  }
  set old_sorted [lsort $old_rows]
  set new_sorted [lsort $new_rows]
  if {$old_sorted ne $new_sorted} {
    set missing [lmap row $old_sorted { if {$row ni $new_sorted} { set row } else continue }]
    set added [lmap row $new_sorted { if {$row ni $old_sorted} { set row } else continue }]
    error "floorplan: rows differ from $source_def: [llength $old_rows] there, [llength $new_rows] here, missing {[lrange $missing 0 3]}, added {[lrange $added 0 3]}"
  }
  puts "floorplan: [llength $new_rows] rows equal to those of $source_def"
}

# Soft blockages over the narrow channels, which the placer would fill and global routing then overflow at
proc box_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Block the gap between a and b where b lies to the right of or above a, if it is narrow
proc block_channel {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  set x0 [expr {max($ax0, $bx0)}]
  set x1 [expr {min($ax1, $bx1)}]
  if {$y1 > $y0 && $bx0 >= $ax1 && $bx0 - $ax1 < $::narrow_channel} {
    create_blockage -region [list $ax1 $y0 $bx0 $y1] -soft
  }
  if {$x1 > $x0 && $by0 >= $ay1 && $by0 - $ay1 < $::narrow_channel} {
    create_blockage -region [list $x0 $ay1 $x1 $by0] -soft
  }
}

# The channel between the trace rows stays open: it holds the accumulator
set lower_row [list [find_macro u_trace0] [find_macro u_trace1]]
set upper_row [list [find_macro u_trace2] [find_macro u_trace3]]
set edges [list \
  [list -1e6 -1e6 $core_left 1e6] [list $core_right -1e6 1e6 1e6] \
  [list -1e6 -1e6 1e6 $core_bottom] [list -1e6 $core_top 1e6 1e6] $notch]
foreach a [macro_instances] {
  foreach b [macro_instances] {
    if {$a in $lower_row && $b in $upper_row} continue
    block_channel [box_of $a] [box_of $b]
  }
  foreach edge $edges {
    block_channel [box_of $a] $edge
    block_channel $edge [box_of $a]
  }
}

# Soft blockages along every macro face, so that wires from the SRAM pins leave before cells crowd the edge
foreach inst [macro_instances] {
  lassign [box_of $inst] x0 y0 x1 y1
  set band $macro_pin_band
  foreach region [list \
      [list [expr {$x0 - $band}] $y1 [expr {$x1 + $band}] [expr {$y1 + $band}]] \
      [list [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x1 + $band}] $y0] \
      [list [expr {$x0 - $band}] $y0 $x0 $y1] \
      [list $x1 $y0 [expr {$x1 + $band}] $y1]] {
    create_blockage -region $region -soft
  }
}

# Check the macros against the rules of the floorplan
set faults {}
foreach inst [macro_instances] {
  lassign [box_of $inst] x0 y0 x1 y1
  set name [$inst getName]
  if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
    lappend faults "$name lies outside the core"
  }
  if {$x0 - $core_left < 1 || $core_right - $x1 < 1 || $y0 - $core_bottom < 1 || $core_top - $y1 < 1} {
    lappend faults "$name is flush with the core edge"
  }
  if {$x1 > $notch_x && $y1 > $notch_y} {
    lappend faults "$name reaches into the notch"
  }
  if {$y0 < $south_macro_floor} {
    lappend faults "$name lies below y = $south_macro_floor um"
  }
  if {$flow_revision eq "B" && $y0 - $core_bottom < $south_macro_channel} {
    lappend faults "$name leaves less than $south_macro_channel um to the south core edge"
  }
  set dx [expr {max(0.0, max($x0 - $notch_x, $notch_x - $x1))}]
  set dy [expr {max(0.0, max($y0 - $notch_y, $notch_y - $y1))}]
  if {max($dx, $dy) < $corner_keepout} {
    lappend faults "$name lies within $corner_keepout um of the inner corner"
  }
  set steps [expr {($y1 - $macro_row_offset) / $macro_row_pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    lappend faults "$name has its top edge off the $macro_row_pitch um grid"
  }
  foreach other [macro_instances] {
    if {[string compare [$other getName] $name] <= 0} continue
    lassign [box_of $other] u0 v0 u1 v1
    set gap [expr {max($u0 - $x1, $x0 - $u1, $v0 - $y1, $y0 - $v1)}]
    if {$gap < $macro_min_spacing} {
      lappend faults [format "%s and %s are %.1f um apart" $name [$other getName] $gap]
    }
  }
}
if {[llength $faults]} {
  error "floorplan: illegal macro placement:\n  [join $faults "\n  "]"
}

# Utilization over the L
set l_core [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $notch_x) * ($core_top - $notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $l_core}]
set summary [open $reports/2_floorplan.txt w]
puts $summary [format "die_um %g %g" $die_width [expr {$die_height - $die_bottom}]]
if {$flow_revision eq "B"} {
  puts $summary [format "die_bottom_um %g" $die_bottom]
}
puts $summary [format "notch_um %g %g" $notch_x $notch_y]
puts $summary [format "core_l_area_um2 %.0f" $l_core]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization %.4f" $utilization]
close $summary
puts [format "floorplan: utilization over the L %.1f%%" [expr {100 * $utilization}]]

save_stage 2_floorplan
