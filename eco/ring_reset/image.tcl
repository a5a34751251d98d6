# Picture of the ECO's cells in the ring stop

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(IMAGE_DEF)

# Highlight every cell that the ECO added
set added 0
set listing [open $::env(IMAGE_CHANGES)]
while {[gets $listing line] >= 0} {
  if {[regexp {^added (\S+) } $line -> name]} {
    gui::highlight_inst $name 0
    incr added
  }
}
close $listing
puts "image: $added cells added by the ECO"

# Draw the ring stop's area with the cells and macros, without wires
save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
exit
