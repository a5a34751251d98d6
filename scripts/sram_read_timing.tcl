# Timing of one layout at the slow corner alone, in the functional mode of a given SDC: the worst endpoints by unit
# and by class of path, and every path from an SRAM's read data with the read delay as timed
#
# Environment: TIMING_ODB (database), TIMING_SPEF (slow-corner parasitics, or empty for estimated wires), TIMING_SDC,
# TIMING_OUT (folder),
# and the flow's FLOW_VIEWS, FLOW_RESULTS, FLOW_REPORTS and THREADS.

source flow/common.tcl

set ::clock_tree_built 1
set out $::env(TIMING_OUT)
file mkdir $out
set ::reports $out
read_libraries {slow}
read_db $::env(TIMING_ODB)
read_constraints $::env(TIMING_SDC)

# Worst paths, endpoints and the units that they join, as every stage reports them: with extracted wires, or with
# wires estimated from the placement where no parasitics are given
if {$::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  report_stage_timing gap given
} else {
  report_stage_timing gap placement
}

# Classes of the specification's plan, each endpoint's worst path in the first class that takes it
set classes [dict create]
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set from [unit_of $start_name]
  set to [unit_of $end_name]
  set slack [get_property $path slack]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  if {[string match *u_macro/* $start_name]} {
    set class sram_read
  } elseif {[string match *u_macro/* $end_name]} {
    set class sram_write
  } elseif {$start_clock ne $end_clock} {
    set class crossing
  } elseif {$from eq "port" || $to eq "port"} {
    set class ports
  } elseif {$to eq "u_fft" && [string match *.g_twiddle.* $end_name]} {
    set class fft_twiddle_multiply
  } elseif {$to eq "u_fft"} {
    set class fft_butterfly
  } elseif {$from eq "u_accum" && $to eq "u_accum"} {
    set class accum_loop
  } elseif {[string match u_mapper.u_fma.* $end_name]} {
    set class mapper_fma
  } elseif {$to eq "u_mapper"} {
    set class mapper
  } elseif {$to eq "u_framer"} {
    set class framer_window
  } elseif {$to eq "u_power"} {
    set class power
  } else {
    set class "other_${from}_to_$to"
  }
  lappend rows [list $class $slack $start_name $end_name $start_clock $end_clock]
  if {![dict exists $classes $class]} {
    dict set classes $class [list $slack 0 0]
  }
  lassign [dict get $classes $class] worst ends failing
  dict set classes $class [list [expr {min($worst, $slack)}] [incr ends] [expr {$failing + ($slack < 0.3)}]]
}

set listing [open $out/gap.classes.tsv w]
puts $listing "class\tworst_ns\tends\tends_under_0.3_ns"
foreach entry [lsort -real -index 1 [lmap class [dict keys $classes] { list $class {*}[dict get $classes $class] }]] {
  lassign $entry class worst ends failing
  puts $listing [format "%s\t%.3f\t%d\t%d" $class $worst $ends $failing]
}
close $listing

set listing [open $out/gap.ends.tsv w]
puts $listing "class\tslack_ns\tstartpoint\tendpoint\tstart_clock\tend_clock"
foreach row $rows {
  lassign $row class slack start end start_clock end_clock
  puts $listing [format "%s\t%.3f\t%s\t%s\t%s\t%s" $class $slack $start $end $start_clock $end_clock]
}
close $listing

# Every path from an SRAM's read data: its slack and the read delay as timed, for the read allowance check
set listing [open $out/sram_reads.tsv w]
puts $listing "macro_pin\tendpoint\tslack_ns\tread_delay_ns"
set reads 0
foreach inst [macro_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      # The read delay: the macro's arc from its clock pin to this data pin, with the derate, as the path times it
      if {![info exists read_delay([get_full_name $pin])]} {
        tee -variable report -quiet [list report_checks -from $pin -path_delay max -format full_clock_expanded -digits 4]
        set delay ""
        foreach line [split $report \n] {
          if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s} $line -> arc name] && $name eq [get_full_name $pin]} {
            set delay $arc
            break
          }
        }
        if {$delay eq ""} {
          error "timing: no read arc on the path from [get_full_name $pin]"
        }
        set read_delay([get_full_name $pin]) $delay
      }
      set delay $read_delay([get_full_name $pin])
      puts $listing [format "%s\t%s\t%.4f\t%.4f" [get_full_name $pin] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] $delay]
      incr reads
    }
  }
}
close $listing
if {$reads == 0} {
  error "timing: no path from an SRAM's read data"
}
puts "timing: $reads paths from SRAM read data in $out/sram_reads.tsv"
