# Pin placement

source flow/common.tcl

load_stage 4_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign [notch_corner $die_width $die_height] notch_x notch_y

if {$flow_revision eq "A" && !$flow_grade} {
  # Clock on the west edge, level with the waist of the L
  place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $clock_pin_height] -force_to_die_boundary

  # Flags to the trigger block, one on each edge of the notch, their shapes reaching into the block, on the
  # platform's met2 and met3 tracks
  set flag_offset 60.0
  set track_x [expr {0.23 + 0.46 * round(($notch_x + $flag_offset - 0.23) / 0.46)}]
  place_pin -pin_name flag_done -layer $pin_layer_vertical -location [list $track_x [expr {$notch_y - 0.5}]] -pin_size {0.14 1.0}
  set track_y [expr {0.34 + 0.68 * round(($notch_y + $flag_offset - 0.34) / 0.68)}]

  # Move the horizontal flag to the nearby track farthest from the rails, because the grid's via stacks at the rails
  # of the strap along the notch edge come within spacing of a pin on a rail
  set row [lindex [$block getRows] 0]
  set row_bottom [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  set best_gap -1.0
  foreach step {-2 -1 0 1 2} {
    set candidate [expr {$track_y + 0.68 * $step}]
    set phase [expr {fmod($candidate - $row_bottom, $row_height)}]
    set gap [expr {min($phase, $row_height - $phase)}]
    if {$gap > $best_gap + 1e-6} {
      set best_gap $gap
      set best_y $candidate
    }
  }
  set track_y $best_y
  place_pin -pin_name flag_limit_fail -layer $pin_layer_horizontal -location [list [expr {$notch_x - 0.5}] $track_y] -pin_size {1.0 0.3}

  # The other pins by interface and edge
  set top_pin_floor [expr {$die_height - $core_margin}]
  set_io_pin_constraint -pin_names [get_ports {rst_n iq_* lo_* scan_*}] -region left:$south_pin_floor-$top_pin_floor
  set_io_pin_constraint -pin_names [get_ports {rd_*}] -region bottom:[expr {$notch_x - 50}]-[expr {$die_width - $core_margin}]
  set_io_pin_constraint -pin_names [get_ports {ring_*}] -region top:$core_margin-[expr {$notch_x - $core_margin}]

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 \
    -exclude left:0-$south_pin_floor -exclude right:* -exclude top:$notch_x-$die_width
} else {
  # Read revision A's signal pins as {name layer x0 y0 x1 y1}, or for a grade those of the released layout of its own
  # revision, which stay where they are
  set source_def [expr {$flow_grade ? $floorplan_def : $revision_a_def}]
  set listing [open $source_def]
  set old_pins {}
  set names 0
  set inside 0
  while {[gets $listing line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> old_dbu]} {
      continue
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \)} $line -> old_left old_bottom]} {
      continue
    } elseif {[regexp {^PINS (\d+) ;} $line -> declared]} {
      set inside 1
    } elseif {!$inside} {
      continue
    } elseif {[string match "END PINS*" $line]} {
      break
    } elseif {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      incr names
      set supply [regexp {\+ USE (POWER|GROUND)} $line]
      set shapes {}
    } elseif {$supply} {
      continue
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        error "pins: $name in revision A has orientation $orient"
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        lappend old_pins [list $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      set shapes {}
    }
  }
  close $listing
  if {!$inside || $names != $declared || $old_dbu != $dbu} {
    error "pins: cannot read the pins of $source_def"
  }

  # Copy them, and move the south pins onto the new edge at the same x
  set shift [expr {[$die yMin] - $old_bottom}]
  set tech [$block getTech]
  set moved 0
  foreach old_pin $old_pins {
    lassign $old_pin name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq "" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      error "pins: revision A's pin $name is no signal port of the netlist"
    }
    if {$y0 == $old_bottom && !$flow_grade} {
      incr y0 $shift
      incr y1 $shift
      incr moved
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
  }

  # Fail on a signal port that revision A left without a pin
  set loose {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "pins: revision A has no pin for [llength $loose] ports, such as [lrange $loose 0 4]"
  }
  puts "pins: [llength $old_pins] pins from revision A, $moved of them moved north by [expr {$shift / double($dbu)}] um"
}

# Close the notch's edge strips on the pin layers, which the floorplan leaves open for the pin placer, except beside
# the flag pins: revision B copies its pins, and its router laid wires 0.08 um into the strips; so does a grade
if {$flow_revision eq "B" || $flow_grade} {
  set die [$block getDieArea]
  lassign [notch_corner [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] notch_x notch_y
  set right [expr {[$die xMax] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set strip 0.5
  set gap 1.0
  set closed 0
  foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
    set tech_layer [[$block getTech] findLayer $layer]
    set west_gaps {}
    set lower_gaps {}
    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer} continue
          set x0 [expr {[$box xMin] / double($dbu)}]
          set y0 [expr {[$box yMin] / double($dbu)}]
          set x1 [expr {[$box xMax] / double($dbu)}]
          set y1 [expr {[$box yMax] / double($dbu)}]
          if {abs($x1 - $notch_x) < 0.01 && $y1 > $notch_y} {
            lappend west_gaps [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
          }
          if {abs($y1 - $notch_y) < 0.01 && $x1 > $notch_x} {
            lappend lower_gaps [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
          }
        }
      }
    }
    # Spans of each strip between the gaps
    foreach {edge from to gaps} [list west $notch_y $top $west_gaps lower $notch_x $right $lower_gaps] {
      set start $from
      foreach span [lsort -real -index 0 $gaps] {
        lassign $span low high
        if {$low > $start} {
          lappend spans [list $edge $start $low]
        }
        set start [expr {max($start, $high)}]
      }
      lappend spans [list $edge $start $to]
    }
    foreach span $spans {
      lassign $span edge low high
      if {$edge eq "west"} {
        set box [list $notch_x $low [expr {$notch_x + $strip}] $high]
      } else {
        set box [list $low $notch_y $high [expr {$notch_y + $strip}]]
      }
      odb::dbObstruction_create $block $tech_layer {*}[lmap value $box { expr {round($value * $dbu)} }]
      incr closed
    }
    set spans {}
  }
  puts "pins: closed the notch's edge strips with $closed obstructions"
}

# Record each pin's edge
set listing [open $reports/5_pins.tsv w]
puts $listing "pin\tlayer\tx_um\ty_um"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $listing [format "%s\t%s\t%.3f\t%.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
close $listing

save_stage 5_pins
