# Port slacks of the final netlist or of its timing model, at one corner

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set kind $::env(VIEWS_TIMING)

# Read the netlist with its parasitics, or the model in a wrapper
read_liberty $corner_libs($corner)
if {$kind eq "flat"} {
  foreach master $sram_masters {
    read_liberty $views_dir/${master}_TT_1p8V_25C.lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design aclr_sem
  read_spef $::env(VIEWS_SPEF)
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design aclr_sem_model_top
}
read_sdc $::env(VIEWS_SDC)
puts "views_timing: $kind design read at $corner"

# Report the clock arrival at the registers that the port budgets count from
if {$kind eq "flat"} {
  set listing [open $::env(VIEWS_REFERENCE_PINS)]
  foreach name [split [string trim [read $listing]] \n] {
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $name]]
    foreach line [split $report \n] {
      if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
        puts "ARRIVAL $name $clock $early $late"
      }
    }
  }
  close $listing
}

# Report the worst setup and hold slack of the paths from each input and to each output
foreach port [get_ports *] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "SLACK $name $delay [expr {$worst eq "" ? "none" : $worst}]"
  }
}
puts "views_timing: $kind done"
