# Clock tree, timing repair at both corners and detailed placement

source flow/common.tcl

load_stage $cts_input $closing_corners
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }
}

proc is_gate {inst} {
  string match *dlclkp* [[$inst getMaster] getName]
}

# Macro outlines, which no tree cell may overlap
set macro_boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc clear_of_macros {x y} {
  set margin $::trunk_macro_clearance
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
    set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                    [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
    set best [lindex [lsort -real -index 0 [lmap move $moves {
      lassign $move u v
      list [expr {abs($u - $x) + abs($v - $y)}] $u $v
    }]] 0]
    return [lrange $best 1 2]
  }
  list $x $y
}

# Take the SRAM clock pins off the clock until the register tree stands
set sram_clock_pins {}
foreach inst [macro_instances] {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getName] ne "clk"} {
      error "cts: [$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# Split points into groups by k-means, seeded along x; returns the centres and each point's group
proc cluster_points {points count} {
  set total [llength $points]
  set order [lsort -real -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $order [expr {int(($index + 0.5) * $total / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      set index 0
      foreach centre $centres {
        lassign $centre u v
        set distance [expr {($x - $u) * ($x - $u) + ($y - $v) * ($y - $v)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lappend groups $best
    }
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points group $groups {
      lassign [lindex $sums $group] sum_x sum_y members
      lset sums $group [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr members]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
    }
    if {$moved eq $centres} break
    set centres $moved
  }

  # Move the farthest members of an overfull group to the nearest group with room
  set room [expr {int(ceil(1.25 * $total / $count))}]
  set sizes [lrepeat $count 0]
  foreach group $groups {
    lset sizes $group [expr {[lindex $sizes $group] + 1}]
  }
  for {set group 0} {$group < $count} {incr group} {
    if {[lindex $sizes $group] <= $room} continue
    lassign [lindex $centres $group] u v
    set members {}
    set index 0
    foreach point $points member $groups {
      if {$member == $group} {
        lassign $point x y
        lappend members [list [expr {abs($x - $u) + abs($y - $v)}] $index]
      }
      incr index
    }
    foreach member [lrange [lsort -real -decreasing -index 0 $members] 0 [expr {[lindex $sizes $group] - $room - 1}]] {
      set index [lindex $member 1]
      lassign [lindex $points $index] x y
      set best -1
      set best_distance 1e30
      for {set other 0} {$other < $count} {incr other} {
        if {$other == $group || [lindex $sizes $other] >= $room} continue
        lassign [lindex $centres $other] p q
        set distance [expr {abs($x - $p) + abs($y - $q)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $other
        }
      }
      lset groups $index $best
      lset sizes $best [expr {[lindex $sizes $best] + 1}]
      lset sizes $group [expr {[lindex $sizes $group] - 1}]
    }
  }
  list $centres $groups
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc place_cell {inst x y} {
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Split every gate of clk into copies, one at the centre of each cluster of its registers, so that each copy
# drives a short tree of its own; the copies share the gate's enables
set clock_net [$block findNet clk]
set gate_master [$db findMaster $gate_cell]
set drivers {}
set cluster_nets {}
foreach iterm [loads_of $clock_net] {
  set gate [$iterm getInst]
  if {![is_gate $gate]} continue
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set loads [loads_of $output]
  set count [expr {max(1, int(ceil([llength $loads] / double($cluster_size))))}]
  lassign [cluster_points [lmap load $loads { inst_centre [$load getInst] }] $count] centres groups

  # Drop clusters that kept no register, which k-means leaves where two seeds fall on one place
  set kept [lsort -integer -unique $groups]
  if {[llength $kept] < $count} {
    set centres [lmap group $kept { lindex $centres $group }]
    set groups [lmap group $groups { lsearch -exact -integer $kept $group }]
    puts "cts: [$gate getName] keeps [llength $kept] of $count clusters, the others empty"
    set count [llength $kept]
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set number $index
      while {[$block findInst [$gate getName]_copy$number] ne "NULL" || [$block findNet [$output getName]_copy$number] ne "NULL"} {
        incr number $count
      }
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$number]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net [$output getName]_copy$number]
      [$copy findITerm GCLK] connect $net
      foreach load $loads group $groups {
        if {$group == $index} {
          $load disconnect
          $load connect $net
        }
      }
    }
    place_cell $copy {*}[lindex $centres $index]
    lappend drivers $copy
    lappend cluster_nets [$net getName]
  }
  puts "cts: [$gate getName] drives [llength $loads] registers through $count copies"
}

# The ungated registers of clk in clusters of the same size, each behind a buffer at its centre
set ungated [lmap iterm [loads_of $clock_net] { if {[is_gate [$iterm getInst]]} continue else { set iterm } }]
set count [expr {int(ceil([llength $ungated] / double($cluster_size)))}]
lassign [cluster_points [lmap load $ungated { inst_centre [$load getInst] }] $count] centres groups
set clock_master [$db findMaster $clock_buffer]
set cluster_master [$db findMaster $cluster_buffer]
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $cluster_master clk_cluster_$index]
  set net [new_clock_net clk_cluster_${index}_out]
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $clock_net
  foreach load $ungated group $groups {
    if {$group == $index} {
      $load disconnect
      $load connect $net
    }
  }
  place_cell $buffer {*}[lindex $centres $index]
  lappend drivers $buffer
  lappend cluster_nets clk_cluster_${index}_out
}
puts "cts: [llength $ungated] ungated registers in $count clusters, [llength $drivers] cluster drivers in all"


# Distribution: the cluster drivers are grouped by place, each group behind an inverter at its centre, and the
# inverters again, until a few remain under one centre inverter; every driver is then the same number of stages from
# the pin. Inverters drive the long wires in about half the time of a buffer of the same size.
proc clock_input {inst} {
  $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}

set distribution_master [$db findMaster $distribution_cell]
set tree_cells {}
set tree_nets {}
proc tree_cell {master name point} {
  set inst [odb::dbInst_create $::block $master $name]
  place_cell $inst {*}$point
  set output [new_clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  lappend ::tree_cells $inst
  lappend ::tree_nets $output
  return $inst
}

proc drive {driver loads} {
  set net [[$driver findITerm Y] getNet]
  foreach inst $loads {
    set input [clock_input $inst]
    $input disconnect
    $input connect $net
  }
}

set level $drivers
set depth 0
while {[llength $level] > $distribution_top} {
  set fanout [lindex $distribution_fanout [expr {min($depth, [llength $distribution_fanout] - 1)}]]
  incr depth
  set count [expr {int(ceil([llength $level] / double($fanout)))}]
  lassign [cluster_points [lmap inst $level { inst_centre $inst }] $count] centres groups
  set next {}
  for {set index 0} {$index < $count} {incr index} {
    set members {}
    foreach inst $level group $groups {
      if {$group == $index} {
        lappend members $inst
      }
    }
    if {![llength $members]} continue
    set driver [tree_cell $distribution_master clk_level${depth}_$index [lindex $centres $index]]
    drive $driver $members
    lappend next $driver
  }
  puts "cts: distribution level $depth has [llength $next] inverters"
  set level $next
}
set sum_x 0.0
set sum_y 0.0
foreach inst $level {
  lassign [inst_centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre [list [expr {$sum_x / [llength $level]}] [expr {$sum_y / [llength $level]}]]
set top [tree_cell $distribution_master clk_centre $centre]
drive $top $level
incr depth

# Trunk from the pin to the centre, in stages of at most trunk_stage_length; the first stage is a buffer where the
# count of inverters would otherwise be odd
proc steps_along {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set upright [expr {abs($y1 - $y0)}]
  set length [expr {$upright + abs($x1 - $x0)}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count)}]
    if {$along <= $upright} {
      lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set across [expr {$along - $upright}]
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
    }
  }
  return $points
}

set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_point [list [expr {[um [$core xMin]] + 5.0}] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set length [expr {abs([lindex $centre 0] - [lindex $pin_point 0]) + abs([lindex $centre 1] - [lindex $pin_point 1])}]
set trunk_steps [expr {max(1, int(ceil($length / $trunk_stage_length)))}]
set points [concat [list $pin_point] [lrange [steps_along $pin_point $centre $trunk_steps] 0 end-1]]
set inverters [expr {$depth + [llength $points]}]
set stages {}
foreach point $points {
  set master [expr {[llength $stages] == 0 && $inverters % 2 ? $clock_master : $distribution_master}]
  set name [expr {[llength $stages] == 0 ? "clk_root" : "clk_trunk_[llength $stages]"}]
  if {$master eq $clock_master} {
    set inst [odb::dbInst_create $block $master $name]
    place_cell $inst {*}$point
    set output [new_clock_net ${name}_out]
    [$inst findITerm X] connect $output
    lappend tree_cells $inst
    lappend tree_nets $output
  } else {
    set inst [tree_cell $master $name $point]
  }
  lappend stages $inst
}
[clock_input [lindex $stages 0]] connect $clock_net
foreach from [lrange $stages 0 end-1] to [lrange $stages 1 end] {
  set output [$from findITerm [expr {[$from getMaster] eq $clock_master ? "X" : "Y"}]]
  [clock_input $to] connect [$output getNet]
}
set last [lindex $stages end]
[clock_input $top] connect [[$last findITerm [expr {[$last getMaster] eq $clock_master ? "X" : "Y"}]] getNet]
puts "cts: [llength $drivers] cluster drivers, $depth levels to the centre, [llength $stages] trunk stages from the pin"

# ring_clk: its gate stays whole, and its ungated registers hang on a branch buffer of their own
set ring_net [$block findNet ring_clk]
set ring_nets {}
foreach iterm [loads_of $ring_net] {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    $inst swapMaster $gate_master
    lappend ring_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ring_direct [lmap iterm [loads_of $ring_net] { if {[is_gate [$iterm getInst]]} continue else { set iterm } }]
set sum_x 0.0
set sum_y 0.0
foreach iterm $ring_direct {
  lassign [inst_centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set buffer [odb::dbInst_create $block $clock_master ring_clk_direct]
set net [new_clock_net ring_clk_direct_out]
[$buffer findITerm A] connect $ring_net
[$buffer findITerm X] connect $net
foreach iterm $ring_direct {
  $iterm disconnect
  $iterm connect $net
}
place_cell $buffer [expr {$sum_x / [llength $ring_direct]}] [expr {$sum_y / [llength $ring_direct]}]
lappend ring_nets ring_clk_direct_out

# Hang each SRAM clock pin on a buffer of its own beside it, fed from the nearest buffer of the first
# distribution level; the balancing below sets its arrival
set first_level [lmap inst $tree_cells { if {[string match clk_level1_* [$inst getName]]} { set inst } else continue }]
set sram_nets {}
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest [lindex [lsort -real -index 0 [lmap inst $first_level {
    lassign [inst_centre $inst] u v
    list [expr {abs($u - $x) + abs($v - $y)}] $inst
  }]] 0 1]
  set inst [$iterm getInst]
  set name clk_[string map {. _} [$inst getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $clock_master $name]
  place_cell $buffer $x $y
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  set net [new_clock_net ${name}_out]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lappend sram_nets ${name}_out
}

# Legalize the new cells
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Repair the slew of the gates' enables, which now reach every copy, with the scan controls free as in detailed
# placement
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design
set_case_analysis 0 $scan_controls
detailed_placement

# Keep the distribution as designed; the tree builder makes the leaves below each cluster driver, whose edges must be
# sharp at every register, and the trees of ring_clk
set_dont_touch $tree_cells
set_dont_touch $tree_nets
clock_tree_synthesis -clk_nets [concat $cluster_nets ring_clk $ring_nets] -max_slew $clock_pin_slew \
  -buf_list $tree_buffers -root_buf $clock_buffer {*}$::clock_tree_options
unset_dont_touch $tree_nets
unset_dont_touch $tree_cells

# Registers, and SRAM clock pins, below a net of the tree
proc tree_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?buf_} $master]} {
        lappend frontier [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1} && ![is_gate $inst]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Balance the branches: each cluster driver and each SRAM pin is a branch, whose clock input gets buffers until
# its sinks come as late as the latest branch of its clock
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc driver_input {net_name} {
  set net [$::block findNet $net_name]
  set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set inst [$driver getInst]
  return "[$inst getName]/[expr {[is_gate $inst] ? "CLK" : "A"}]"
}

set branches {}
foreach name [concat $cluster_nets $sram_nets] {
  lappend branches [list clk [driver_input $name] [tree_sinks [$block findNet $name]]]
}
foreach name $ring_nets {
  lappend branches [list ring_clk [driver_input $name] [tree_sinks [$block findNet $name]]]
}

# Pad buffers of a branch stand in a row from its clock input towards its sinks
set pad_count 0
proc pad_branch {root sinks cell} {
  lassign [split $root /] inst_name pin
  lassign [inst_centre [$::block findInst $inst_name]] x y
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [inst_centre [$::block findInst [file dirname $sink]]] u v
    set sum_x [expr {$sum_x + $u}]
    set sum_y [expr {$sum_y + $v}]
  }
  set dx [expr {$sum_x / [llength $sinks] - $x}]
  set dy [expr {$sum_y / [llength $sinks] - $y}]
  set length [expr {max(1.0, hypot($dx, $dy))}]
  incr ::pad_count
  set offset [expr {min($length, $::pad_spacing)}]
  set location [clear_of_macros [expr {$x + $dx / $length * $offset}] [expr {$y + $dy / $length * $offset}]]
  insert_buffer -buffer_cell $cell -load_pins [list $root] -location $location \
    -buffer_name clk_pad_$::pad_count -net_name clk_pad_out_$::pad_count
  # The new pad, which now drives the root
  set net [[[$::block findInst $inst_name] findITerm $pin] getNet]
  lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0
}

# The target of each clock is its latest branch
set arrivals [lmap branch $branches { mean_arrival [lindex $branch 2] }]
set target [dict create]
foreach branch $branches arrival $arrivals {
  set clock [lindex $branch 0]
  puts [format "cts: branch %-48s before balancing %.3f ns" [lindex $branch 1] $arrival]
  if {![dict exists $target $clock] || $arrival > [dict get $target $clock]} {
    dict set target $clock $arrival
  }
}
dict for {clock time} $target {
  puts [format "cts: branches of %s are balanced to %.3f ns" $clock $time]
}

# Delay of each pad cell where it stands, measured on the branches that lag most, each of which needs more than
# any one pad
set lagging [lsort -real -decreasing -index 0 [lmap branch $branches arrival $arrivals {
  list [expr {[dict get $target [lindex $branch 0]] - $arrival}] $branch
}]]
set pad_delay [dict create]
foreach cell $pad_cells probe [lrange $lagging 0 [expr {[llength $pad_cells] - 1}]] {
  lassign [lindex $probe 1] clock root sinks
  set before [mean_arrival $sinks]
  pad_branch $root $sinks $cell
  estimate_parasitics -placement
  dict set pad_delay $cell [expr {[mean_arrival $sinks] - $before}]
  puts [format "cts: a pad of %s delays a branch by %.0f ps" $cell [expr {[dict get $pad_delay $cell] * 1000}]]
}

# Each round gives every branch the one pad that brings it nearest its target, where that pad brings it nearer
for {set round 0} {$round < $pad_rounds} {incr round} {
  set added 0
  foreach branch $branches {
    lassign $branch clock root sinks
    set lag [expr {[dict get $target $clock] - [mean_arrival $sinks]}]
    set best ""
    set best_error [expr {abs($lag)}]
    dict for {cell delay} $pad_delay {
      if {abs($lag - $delay) < $best_error - 0.005} {
        set best $cell
        set best_error [expr {abs($lag - $delay)}]
      }
    }
    if {$best ne ""} {
      pad_branch $root $sinks $best
      incr added
    }
  }
  puts "cts: balancing round $round added $added pads"
  if {$added == 0} break
  estimate_parasitics -placement
}

# Pads whose delays add up to at least a lag with the least excess, fewest first on a tie; the three longest where
# no set reaches it
proc pads_for_lag {lag} {
  set cells [lsort [dict keys $::pad_delay]]
  set sets {}
  foreach first $cells {
    lappend sets [list $first]
    foreach second $cells {
      if {$second < $first} continue
      lappend sets [list $first $second]
      foreach third $cells {
        if {$third < $second} continue
        lappend sets [list $first $second $third]
      }
    }
  }
  set best ""
  set best_sum 0.0
  set longest ""
  set longest_sum 0.0
  foreach pads $sets {
    set sum 0.0
    foreach cell $pads {
      set sum [expr {$sum + [dict get $::pad_delay $cell]}]
    }
    if {$sum > $longest_sum} {
      set longest $pads
      set longest_sum $sum
    }
    if {$sum < $lag} continue
    if {$best eq "" || $sum < $best_sum - 1e-6 || (abs($sum - $best_sum) < 1e-6 && [llength $pads] < [llength $best])} {
      set best $pads
      set best_sum $sum
    }
  }
  expr {$best eq "" ? $longest : $best}
}

# Clock each SRAM port after every register that captures its read data, since the data change just after the
# port's rising edge. The arrivals here are the slow corner's late ones, so the port's early arrival is its late
# one scaled by the ratio of the derates.
if {$sram_clock_lead > 0} {
  foreach name $sram_nets {
    set root [driver_input $name]
    set sink [lindex [tree_sinks [$block findNet $name]] 0]
    set macro [file dirname $sink]
    set port [string index [file tail $sink] end]
    set latest ""
    foreach path [find_timing_paths -from [get_pins $macro/dout$port*] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
      set capture [get_full_name [get_property $path endpoint_clock_pin]]
      set arrival [get_property [get_pins $capture] arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    if {$latest eq ""} {
      puts "cts: $sink has no read data path, and stays balanced"
      continue
    }
    set goal [expr {($latest + $sram_clock_lead) * $sram_clock_derate_ratio}]

    # Add the set of up to three pads whose delays reach the goal with the least excess, and again while the pads as
    # placed fall short by more than the tolerance
    set pads 0
    set port_pads {}
    while {[set lag [expr {$goal - [mean_arrival [list $sink]]}]] > $sram_pad_tolerance} {
      foreach cell [pads_for_lag $lag] {
        if {[incr pads] > $sram_pad_limit} {
          error "cts: $sink needs more than $sram_pad_limit pads to trail its capture registers"
        }
        lappend port_pads [pad_branch $root [list $sink] $cell]
      }
      estimate_parasitics -placement
    }
    set padded [mean_arrival [list $sink]]

    # Then trim the excess: every pad alone and every two of the port's pads together take the cells of the trim
    # list that bring the port nearest its goal without falling short of it by more than the tolerance, until no
    # such change brings it nearer
    set best_arrival [mean_arrival [list $sink]]
    set improved [expr {[llength $sram_pad_trim_cells] > 0}]
    while {$improved} {
      set improved 0
      for {set i 0} {$i < [llength $port_pads]} {incr i} {
        for {set j $i} {$j < [llength $port_pads]} {incr j} {
          set first [lindex $port_pads $i]
          set second [lindex $port_pads $j]
          set best [list [$first getMaster] [$second getMaster]]
          foreach cell $sram_pad_trim_cells {
            $first swapMaster [$db findMaster $cell]
            foreach other [if {$j == $i} {list $cell} else {set sram_pad_trim_cells}] {
              $second swapMaster [$db findMaster $other]
              set arrival [mean_arrival [list $sink]]
              if {$arrival >= $goal - $sram_pad_tolerance && $arrival < $best_arrival - 1e-4} {
                set best [list [$first getMaster] [$second getMaster]]
                set best_arrival $arrival
                set improved 1
              }
            }
          }
          $first swapMaster [lindex $best 0]
          $second swapMaster [lindex $best 1]
        }
      }
    }
    estimate_parasitics -placement
    puts [format "cts: %-36s latest capture %.3f ns, goal %.3f ns, padded %.3f ns, trimmed %.3f ns, %d pads" $sink \
      $latest $goal $padded [mean_arrival [list $sink]] $pads]
  }
}

foreach branch $branches {
  lassign $branch clock root sinks
  puts [format "cts: branch %-48s %-8s %5d sinks, mean arrival %.3f ns" $root $clock [llength $sinks] [mean_arrival $sinks]]
}

# Port budgets follow the tree from here on
read_constraints $func_sdc
report_stage_timing 9_cts_before_repair

# Repair setup at the slow corner, then hold at both corners with scan_en free, so that the shift paths get
# hold repair too
repair_timing -setup -setup_margin $setup_margin
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $scan_enable

detailed_placement
tee -variable placement_log -quiet {check_placement -verbose}
if {[regexp {\[ERROR} $placement_log]} {
  puts $placement_log
  error "cts: the placement is not legal"
}

# Spare flops, which the tree builder and repair had to leave free, are kept from here on like the rest of their group
set spare_flops 0
if {$spare_flop_pattern ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $spare_flop_pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr spare_flops
    }
  }
  puts "cts: $spare_flops spare flops kept"
}
global_connect
require_supplies 9_cts

report_stage_timing 9_cts
foreach corner $closing_corners {
  report_clock_latency -corner $corner > $reports/9_cts.latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_cts.limits.txt
save_stage 9_cts
