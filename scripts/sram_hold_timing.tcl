# SRAM read data against the next rising edge

source flow/common.tcl

set ::clock_tree_built 1
set out $::env(TIMING_OUT)
set corner $::env(TIMING_CORNER)
file mkdir $out
set ::reports $out

# Load one corner alone, so that early and late arrivals are that corner's own
read_libraries [list $corner]
read_db $::env(TIMING_ODB)
read_constraints $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

# Take the library hold time of a path's capture register from its report
proc library_hold {path_args} {
  tee -variable report -quiet [concat report_checks $path_args -path_delay min -format full_clock_expanded -digits 4]
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> hold]} {
      return $hold
    }
  }
  error "timing: no library hold time in the report of $path_args"
}

# List every register that captures an SRAM's read data, with both clock arrivals
set listing [open $out/sram_holds.tsv w]
puts $listing "corner\tmacro_pin\tmacro_clock_pin\tendpoint\tcapture_clock_pin\tmacro_clock_early_ns\tcapture_clock_late_ns\tlibrary_hold_ns"
set rows 0
foreach inst [macro_instances] {
  set name [$inst getName]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set pin_name [get_full_name $pin]
    if {![regexp {/dout([01])\[[0-9]+\]$} $pin_name -> port]} {
      error "timing: output $pin_name is not a read data pin"
    }
    set clock_pin [get_pins $name/clk$port]
    set clock_early [get_property $clock_pin arrival_min_rise]
    foreach path [find_timing_paths -from $pin -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set capture_pin [get_property $path endpoint_clock_pin]
      if {$capture_pin eq "" || $capture_pin eq "NULL"} {
        error "timing: the path from $pin_name to [get_full_name $endpoint] ends at no register"
      }
      set capture_late [get_property $capture_pin arrival_max_rise]
      set hold [library_hold [list -from $pin -to $endpoint]]
      puts $listing [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $corner $pin_name [get_full_name $clock_pin] \
        [get_full_name $endpoint] [get_full_name $capture_pin] $clock_early $capture_late $hold]
      incr rows
    }
  }
}
close $listing
if {$rows == 0} {
  error "timing: no path from an SRAM's read data"
}
puts "timing: $rows paths from SRAM read data at $corner in $out/sram_holds.tsv"
