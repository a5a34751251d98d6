# Shared steps of the ring stop ECO

# Open the edits without taking out the fill, so that only the fill that new cells need is removed
proc begin_edits {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  set ::signatures_before [net_signatures]
  global_route -start_incremental
}

# Take out the fill cells within a margin of some cells, a row above and below included
proc clear_fill_around {insts margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad [expr {round($margin * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $row_height}] \
                        [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $row_height}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_filler $inst] || [[$inst getMaster] getName] eq $::tap_cell} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "eco: took out $removed fill cells around [llength $insts] cells"
  return $removed
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc is_register {inst} {
  regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]
}

proc is_filler {inst} {
  set master [[$inst getMaster] getName]
  expr {$master in $::fill_cells || $master eq $::tap_cell}
}

# Gates that drive nothing: no pin reads their outputs and no port takes them
proc unread_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [is_register $inst] || [is_filler $inst]} continue
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} continue
      if {[llength [$net getBTerms]]} {
        incr read
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr read
          break
        }
      }
    }
    if {$outputs && !$read} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc lock_released {} {
  set ::locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked [$inst getName]
    }
  }
}

# Let the released cells that are still there be placed again; fill and unread gates may have gone
proc unlock_released {} {
  set block [ord::get_db_block]
  foreach name $::locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ne ""} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Chains as lists of instance names, from the listing that the stitch wrote
proc read_chains {path} {
  set chains [dict create]
  set listing [open $path]
  while {[gets $listing line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
      error "eco: unreadable chain line '$line' in $path"
    }
    dict lappend chains $chain $name
  }
  close $listing
  return $chains
}

proc chain_of {chains name} {
  dict for {chain flops} $chains {
    set at [lsearch -exact $flops $name]
    if {$at >= 0} {
      return [list $chain $at]
    }
  }
  return ""
}

# Close a chain around a flop that leaves it: the next flop, or the chain's output, takes the flop's scan input
proc unstitch {chains inst} {
  set name [$inst getName]
  set place [chain_of $chains $name]
  if {$place eq ""} {
    error "eco: $name is in no scan chain"
  }
  lassign $place chain at
  set flops [dict get $chains $chain]
  set feed [[$inst findITerm SCD] getNet]
  if {$at < [llength $flops] - 1} {
    reconnect [find_instance [lindex $flops [expr {$at + 1}]]] SCD $feed
  } else {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $feed
    if {[in_synchronizer [lindex $flops [expr {$at - 1}]]]} {
      error "eco: removing $name would end chain $chain on a synchronizer"
    }
  }
  dict set chains $chain [lreplace $flops $at $at]
  return $chains
}

proc in_synchronizer {name} {
  regexp {(sync|reset_at_clk)\.} $name
}

# Insert a new flop into a chain of its clock, the shortest one so that the clk chains stay balanced, behind
# that chain's flop nearest to it, never at a chain's end
proc stitch {chains inst} {
  set clock [[$inst findITerm CLK] getNet]
  set domain ""
  foreach iterm [$clock getITerms] {
    set place [chain_of $chains [[$iterm getInst] getName]]
    if {$place ne ""} {
      set domain [lindex $place 0]
      break
    }
  }
  if {$domain eq ""} {
    error "eco: no chained flop shares the clock net of [$inst getName]"
  }
  if {$domain == $::ring_chain} {
    set candidates [list $domain]
  } else {
    set candidates [lmap chain [dict keys $chains] { if {$chain == $::ring_chain} continue else { set chain } }]
  }
  set shortest [tcl::mathfunc::min {*}[lmap chain $candidates { llength [dict get $chains $chain] }]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach chain $candidates {
    set flops [dict get $chains $chain]
    if {[llength $flops] != $shortest} continue
    for {set at 0} {$at < [llength $flops] - 1} {incr at} {
      lassign [[find_instance [lindex $flops $at]] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $at]
        set best_distance $distance
      }
    }
  }
  lassign $best chain at
  set flops [dict get $chains $chain]
  set behind [find_instance [lindex $flops $at]]
  set next [find_instance [lindex $flops [expr {$at + 1}]]]
  reconnect $inst SCD [[$behind findITerm Q] getNet]
  reconnect $next SCD [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert $flops [expr {$at + 1}] [$inst getName]]
  return [list $chains $chain [$behind getName]]
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  # Nets and instances share one name space in the netlist, and the patch's net names belong to the
  # release's gates, so every new net gets a suffix
  set unique ${name}_eco_net
  while {([$block findNet $unique] ne "NULL" && [$block findNet $unique] ne "") ||
         ([$block findInst $unique] ne "NULL" && [$block findInst $unique] ne "")} {
    append unique _eco_net
  }
  set net [odb::dbNet_create $block $unique]
  dict set ::new_nets $name $net
  return $net
}
set ::new_nets [dict create]

# A plan's source: a released cell's pin, a net to create, or a port
proc resolve_net {target} {
  set block [ord::get_db_block]
  lassign $target kind name pin
  switch $kind {
    cell {
      set iterm [[find_instance $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    new {
      return [new_net $name]
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL" || $port eq ""} {
        error "eco: no port $name"
      }
      return [$port getNet]
    }
  }
  error "eco: unknown source '$target'"
}

proc unit_centre {prefix} {
  set xs 0
  set ys 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$prefix*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
    incr count
  }
  if {!$count} {
    error "eco: no instance starts with $prefix"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# The middle of the cells on an instance's signal nets, leaving out clock and other wide nets
proc neighbour_centre {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
    set others [$net getITerms]
    if {[llength $others] > 24} continue
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      lassign [$neighbour getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Nets that carry the same signal as a net through the release's buffers
proc buffered_copies {net} {
  set copies [list $net]
  for {set at 0} {$at < [llength $copies]} {incr at} {
    foreach iterm [[lindex $copies $at] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$cell getMaster] getName]]} continue
      set output [$cell findITerm X]
      if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL" && [$output getNet] ne ""} {
        lappend copies [$output getNet]
      }
    }
  }
  return $copies
}

# The copy of a port's net, behind the release's buffers, whose driver is nearest; the port's own net last
proc nearest_copy {inst root} {
  set best $root
  set best_distance 1e30
  foreach net [lrange [buffered_copies $root] 1 end] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set d [distance $inst [$iterm getInst]]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

# The net of the nearest of several released pins, given as INSTANCE/PIN, or of the buffers behind them
proc nearest_net {inst candidates {buffered 0}} {
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    set at [string last / $candidate]
    set other [[ord::get_db_block] findInst [string range $candidate 0 [expr {$at - 1}]]]
    if {$other eq "NULL" || $other eq ""} {
      puts "eco: $candidate is not in the layout, which buffered or resized it"
      continue
    }
    set nets [list [[$other findITerm [string range $candidate [expr {$at + 1}] end]] getNet]]
    if {$buffered} {
      set nets [buffered_copies [lindex $nets 0]]
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set d [distance $inst [$iterm getInst]]
        if {$d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
  }
  if {$best eq "" || $best eq "NULL"} {
    error "eco: none of $candidates has a net"
  }
  return $best
}

proc nearest_scan_enable {inst} {
  set best ""
  set best_distance 1e30
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [lsearch -exact $::created $other] >= 0} continue
    set pin [$other findITerm SCE]
    if {$pin eq "NULL" || $pin eq "" || ![is_register $other]} continue
    set d [distance $inst $other]
    if {$d < $best_distance} {
      set best [$pin getNet]
      set best_distance $d
    }
  }
  return $best
}

# Remove gates that nothing reads now, and then what fed only them; gates unread before the edits stay
proc sweep_unread {before} {
  set block [ord::get_db_block]
  set swept {}
  while 1 {
    set found [lmap name [unread_gates] { if {$name in $before} continue else { set name } }]
    if {![llength $found]} break
    foreach name $found {
      set inst [find_instance $name]
      set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue else { set net }
      }]
      lappend swept [list $name [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $swept
}

# Nets that the ECO made or changed, and every net of a cell that the release did not have
proc touched_nets {touched released} {
  set names [dict keys $touched]
  set known [dict create]
  foreach name $released {
    dict set known $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  lsort -unique [lmap name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [is_clock_net $net]} continue else { set name }
  }]
}

# Clock nets stay with the tree, out of every repair
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE} && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Keep repair off every net and cell outside the touched cone
proc protect_untouched {nets} {
  set keep [dict create]
  foreach name $nets {
    dict set keep $name 1
  }
  set ::protected_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $keep [$net getName]]} continue
    lappend ::protected_nets [$net getName]
  }
  set_dont_touch [get_nets $::protected_nets]
}

proc unprotect_untouched {} {
  unset_dont_touch [get_nets $::protected_nets]
}

# Wires off every net whose pins changed or moved, then global and detailed routing of those
proc route_changes {stage} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $::signatures_before $name] && [dict get $::signatures_before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: $stage changed $changed nets"
  global_route -end_incremental
  filler_placement -prefix ECOFILL_ $::fill_cells
  global_connect
  require_supplies $stage

  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $::reports/$stage.drc.rpt -droute_end_iter $::route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations 0
  if {[file exists $::reports/$stage.drc.rpt]} {
    set report [open $::reports/$stage.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  set antennas [check_antennas -report_file $::reports/$stage.antenna.rpt]
  puts "eco: $stage $violations router violations, $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} {
    save_stage $stage
    error "eco: $stage leaves $violations router violations and $antennas antenna violations"
  }
}

proc write_changes {stage removed swept released stitched} {
  set known [dict create]
  foreach name $released {
    dict set known $name 1
  }
  set report [open $::reports/$stage.changes.txt w]
  foreach entry $removed {
    puts $report "removed [join $entry { }]"
  }
  foreach entry $swept {
    puts $report "swept [join $entry { }]"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]] || [is_filler $inst]} continue
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach entry $stitched {
    puts $report "stitched [join $entry { }]"
  }
  close $report
}

proc write_touched {stage nets} {
  set listing [open $::results/$stage.touched.txt w]
  foreach name $nets {
    puts $listing $name
  }
  close $listing
}

proc write_chains {chains path} {
  set listing [open $path w]
  dict for {chain flops} $chains {
    foreach name $flops {
      puts $listing "$chain $name"
    }
  }
  close $listing
}

proc cells_on_nets {names} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] > 64} continue
    foreach iterm [$net getITerms] {
      dict set found [$iterm getInst] 1
    }
  }
  dict keys $found
}
