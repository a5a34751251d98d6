# Floorplan and scan checks of a placed aclr_sem

source flow/settings.tcl

set passed 0
set failed 0
proc check {name ok {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "PASS $name"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

puts "check_floorplan: reading $::env(CHECK_DEF)"
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
lassign [notch_corner $die_right $die_top] notch_x notch_y
puts "check_floorplan: die $die_right x $die_top um, notch from ($notch_x, $notch_y)"

proc in_notch {x0 y0 x1 y1} {
  expr {$x1 > $::notch_x + 1e-3 && $y1 > $::notch_y + 1e-3}
}

# Shapes of a signal net's routing as {layer x0 y0 x1 y1}, vias by their upper layer
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set shapes {}
  set walk [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $piece]} {
      set shape [$piece cget -shape]
      lappend shapes [concat [[$piece cget -layer] getName] [box_um $shape]]
    }
  }
  return $shapes
}

# Utilization over the L, netlist cells and macros
set l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $notch_x) * ($core_top - $notch_y)}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
lassign $utilization_band low high
lassign $utilization_limits least most
set note [expr {$utilization >= $low && $utilization <= $high ? "within the target" : "outside the target"}]
puts [format "check_floorplan: utilization %.1f%% over the L (%s %.0f..%.0f%%), %.1f%% with taps" \
  [expr {100 * $utilization}] $note [expr {100 * $low}] [expr {100 * $high}] \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $l_area}]]
check utilization [expr {$utilization >= $least && $utilization <= $most}] \
  [format "%.1f%% lies outside %.0f..%.0f%%" [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]

# Nothing in the notch: cells, wires or pins
set inside {}
foreach inst [$block getInsts] {
  if {[in_notch {*}[box_um [$inst getBBox]]]} {
    lappend inside [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_notch {*}[box_um $shape]]} {
        lappend inside "[$net getName] supply wire"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[in_notch {*}[lrange $shape 1 4]]} {
      lappend inside "[$net getName] wire"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[in_notch {*}[box_um $shape]]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
check notch_empty [expr {[llength $inside] == 0}] "[llength $inside] objects in the notch, such as [lrange $inside 0 4]"

# Macros: inside the core and off its edges, apart, clear of the inner corner and the south band, on the pitch grid
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set name [$inst getName]
  check "$name inside_core" [expr {$x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right && $y1 <= $core_top}] \
    "[format %.2f $x0] [format %.2f $y0] [format %.2f $x1] [format %.2f $y1]"
  check "$name off_core_edge" [expr {min($x0 - $core_left, $core_right - $x1, $y0 - $core_bottom, $core_top - $y1) >= 1.0}] \
    "flush with the core edge"
  check "$name out_of_notch" [expr {![in_notch $x0 $y0 $x1 $y1]}] "reaches into the notch"
  set dx [expr {max(0.0, $x0 - $notch_x, $notch_x - $x1)}]
  set dy [expr {max(0.0, $y0 - $notch_y, $notch_y - $y1)}]
  check "$name corner_keepout" [expr {max($dx, $dy) >= $corner_keepout}] \
    [format "%.1f um from the inner corner" [expr {max($dx, $dy)}]]
  check "$name south_floor" [expr {$y0 >= $south_macro_floor}] [format "bottom at %.2f um" $y0]
  set steps [expr {($y1 - $macro_row_offset) / $macro_row_pitch}]
  check "$name top_grid" [expr {abs($steps - round($steps)) < 1e-6}] [format "top at %.3f um" $y1]
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    lassign [box_um [$other getBBox]] u0 v0 u1 v1
    set gap [expr {max($u0 - $x1, $x0 - $u1, $v0 - $y1, $y0 - $v1)}]
    check "$name spacing [$other getName]" [expr {$gap >= $macro_min_spacing}] [format "%.1f um apart" $gap]
  }
}

# Trace banks: the upper row mirrored, so that all read faces meet in the channel between the rows
proc macro_named {unit} {
  foreach inst $::macros {
    if {[string match "$unit.*" [$inst getName]] || [string match "$unit/*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set traces [lmap unit {u_trace0 u_trace1 u_trace2 u_trace3} { macro_named $unit }]
if {"" in $traces} {
  check trace_banks 0 "not all four trace banks found"
} else {
  lassign $traces trace0 trace1 trace2 trace3
  foreach inst [list $trace2 $trace3] {
    check "[$inst getName] orientation" [expr {[$inst getOrient] eq "MX"}] "[$inst getOrient], not MX"
  }
  foreach inst [list $trace0 $trace1] {
    check "[$inst getName] orientation" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], not R0"
  }
  set lower_top [expr {max([lindex [box_um [$trace0 getBBox]] 3], [lindex [box_um [$trace1 getBBox]] 3])}]
  set upper_bottom [expr {min([lindex [box_um [$trace2 getBBox]] 1], [lindex [box_um [$trace3 getBBox]] 1])}]
  check trace_rows [expr {$upper_bottom > $lower_top}] "the mirrored row is not above the other"
}

# Pins by interface and edge
proc pin_box {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend boxes [concat [box_um $shape] [[$shape getTechLayer] getName]]
    }
  }
  return $boxes
}
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set tol 0.01
  if {abs($x0 - $::die_left) < $tol} { return west }
  if {abs($x1 - $::die_right) < $tol} { return east }
  if {abs($y0 - $::die_bottom) < $tol} { return south }
  if {abs($y1 - $::die_top) < $tol} { return north }
  if {abs($x1 - $::notch_x) < $tol && $y0 >= $::notch_y} { return notch }
  if {abs($y1 - $::notch_y) < $tol && $x0 >= $::notch_x} { return notch }
  return inside
}
set wrong {}
set low_pins {}
set high_layers {}
set layer_order [lmap layer [[$block getTech] getLayers] { $layer getName }]
set top_signal [lindex [split $signal_layers -] end]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want [expr {
    [regexp {^(clk|rst_n|iq_|lo_|scan_)} $name] ? "west" :
    [regexp {^rd_} $name] ? "south" :
    [regexp {^flag_} $name] ? "notch" :
    [regexp {^ring_} $name] ? "north" : "any"}]
  foreach box [pin_box $bterm] {
    set edge [edge_of $box]
    if {$want ne "any" && $edge ne $want} {
      lappend wrong "$name on $edge"
    }
    if {$edge in {west east} && [lindex $box 1] < $south_pin_floor} {
      lappend low_pins $name
    }
    if {[lsearch $layer_order [lindex $box 4]] > [lsearch $layer_order $top_signal]} {
      lappend high_layers $name
    }
  }
}
check pin_edges [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge, such as [lrange $wrong 0 4]"
check side_pin_floor [expr {[llength $low_pins] == 0}] "side pins below $south_pin_floor um: [lrange $low_pins 0 4]"
set clock_box [lindex [pin_box [$block findBTerm clk]] 0]
set clock_y [expr {([lindex $clock_box 1] + [lindex $clock_box 3]) / 2}]
check clock_pin [expr {[edge_of $clock_box] eq "west" && abs($clock_y - $clock_pin_height) <= 20.0}] \
  [format "clk at y = %.1f um" $clock_y]

# Routing layers: signals up to met4, met5 for the supply alone
check signal_layer_setting [expr {[lsearch $layer_order $top_signal] <= [lsearch $layer_order met4]}] \
  "the flow routes signals up to $top_signal"
check pin_layers [expr {[llength $high_layers] == 0}] "pins above $top_signal: [lrange $high_layers 0 4]"
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    if {[lsearch $layer_order [lindex $shape 0]] > [lsearch $layer_order $top_signal]} {
      lappend high_wires [$net getName]
      break
    }
  }
}
check signal_wire_layers [expr {[llength $high_wires] == 0}] "signal wires above $top_signal: [lrange $high_wires 0 4]"
set supply_pins 0
foreach net [list $power_net $ground_net] {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach box [pin_box $bterm] {
      if {[lindex $box 4] eq $supply_layer} { incr supply_pins }
    }
  }
}
check supply_pins [expr {$supply_pins > 0}] "no $supply_layer supply pins"

# Scan chains: follow each from scan_in[i] through buffers and inverter pairs to scan_out[i]
proc is_scan_flop {inst} { regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {__(inv|clkinv)_} [[$inst getMaster] getName] }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return ""
}
proc next_in_chain {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {$current eq "" || $current eq "NULL"} continue
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list [expr {$inverted ? "inverted" : "port"}] [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
      } elseif {[is_repeater $inst]} {
        lappend queue [list [output_net $inst] $inverted]
      } elseif {[is_inverter $inst]} {
        lappend queue [list [output_net $inst] [expr {!$inverted}]]
      }
    }
  }
  return $found
}
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq ""} { set iterm [$inst findITerm CLK_N] }
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set gate_clock [$driver findITerm CLK]
    if {[string match *dlclkp* [[$driver getMaster] getName]]} {
      set iterm $gate_clock
    } else {
      set inputs [lmap i [$driver getITerms] { if {[$i isInputSignal]} { set i } else continue }]
      if {[llength $inputs] != 1} { return "" }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

set synchronizers {}
if {[info exists ::env(CHECK_SYNCHRONIZERS)] && [file exists $::env(CHECK_SYNCHRONIZERS)]} {
  set listing [open $::env(CHECK_SYNCHRONIZERS)]
  while {[gets $listing line] >= 0} { lappend synchronizers [lindex $line 1] }
  close $listing
} else {
  check synchronizer_list 0 "no list of synchronizers given (CHECK_SYNCHRONIZERS)"
}

set total_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr total_flops }
}
set chained 0
set chain_count [expr {$clk_chains + 1}]
set clk_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || $port eq ""} {
    check "chain $chain" 0 "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set end ""
  set fault ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set fault "[llength $next] successors after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "inverted"} {
      set fault "an odd number of inverters after [llength $flops] flops"
      break
    }
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend flops $object
    if {[llength $flops] > $total_flops} {
      set fault "loops"
      break
    }
    set net [[$object findITerm Q] getNet]
  }
  if {$fault ne ""} {
    check "chain $chain" 0 $fault
    continue
  }
  set clocks [lsort -unique [lmap inst $flops { clock_root $inst }]]
  set want [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set last [[lindex $flops end] getName]
  set ends_on_synchronizer 0
  foreach prefix $synchronizers {
    if {[string match "$prefix.*" $last]} { set ends_on_synchronizer 1 }
  }
  check "chain $chain" [expr {$end eq "scan_out\[$chain\]" && $clocks eq $want && !$ends_on_synchronizer}] \
    "ends at $end, clocks {$clocks}, last flop $last"
  puts [format "check_floorplan: chain %2d %5d flops on %s" $chain [llength $flops] $clocks]
  incr chained [llength $flops]
  if {$want eq "clk"} { lappend clk_lengths [llength $flops] }
}
check chains_cover_flops [expr {$chained == $total_flops}] "$chained of $total_flops scan flops are in a chain"
if {[llength $clk_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  check clk_chains_balanced [expr {$spread <= 1}] "lengths differ by $spread"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
