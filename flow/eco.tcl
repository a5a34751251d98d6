# Shared steps of the ECO stages on the routed layout

source flow/common.tcl
set ::clock_tree_built 1

# Via resistances of the kit, in ohms per cut, which the extraction rules leave out
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Extract one corner with its own rules and hand the wires to the timer
proc extract_corner {corner spef} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules($corner)
  write_spef $spef
  read_spef $spef
}

# Open a routed checkpoint at one corner, timed as sign-off times it: the extracted wires are read before the
# constraints, so that port budgets refer to the same clock arrivals
proc open_routed {stage corner} {
  read_libraries $corner
  read_db $::results/$stage.odb
  extract_corner $corner $::reports/$stage.$corner.spef
  read_constraints $::func_sdc
  set_dont_use $::dont_use
}

# Net shapes before the edits: each net's pins and where their cells stand
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc start_edits {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  remove_fillers
  set ::signatures_before [net_signatures]
  global_route -start_incremental
}

# Legalize the edits, take the wires off every net whose pins changed or moved, and route those again
proc finish_edits {stage} {
  detailed_placement
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $::signatures_before $name] && [dict get $::signatures_before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: $stage changed $changed nets"
  global_route -end_incremental
  filler_placement $::fill_cells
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

# Slack, slew and the worst paths at one corner on freshly extracted wires
proc report_corner {stage corner} {
  extract_corner $corner $::reports/$stage.$corner.spef
  set summary [open $::reports/$stage.timing.txt w]
  puts $summary [format "setup_%s_ns %.3f" $corner [sta::worst_slack -max]]
  puts $summary [format "hold_%s_ns %.3f" $corner [sta::worst_slack -min]]
  close $summary
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::reports/$stage.hold_paths.txt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::reports/$stage.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.limits.txt
  puts [format "eco: %s at %s setup %.3f ns, hold %.3f ns" $stage $corner [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Stop the flow where the routed layout still breaks a slew, load or fanout limit at this corner
proc require_no_limit_violations {stage} {
  set report [open $::reports/$stage.limits.txt]
  set violations [regexp -all -line {\(VIOLATED\)} [read $report]]
  close $report
  if {$violations > 0} {
    error "eco: $stage leaves $violations pins over a slew, load or fanout limit; see $::reports/$stage.limits.txt"
  }
}
