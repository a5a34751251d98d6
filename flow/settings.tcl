# Flow settings by stage

# Kit and views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set views_dir $::env(FLOW_VIEWS)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# Corners: placement times setup at the slow one, the clock tree and routing time both
set corner_libs(slow) $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_libs(fast) $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set placement_corners {slow}
set closing_corners {slow fast}

# Extraction rules of the kit, from its calibrated decks: maximum RC with the slow corner, minimum with the fast
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules(slow) $rules_dir/rules.openrcx.sky130A.max.calibre
set extraction_rules(fast) $rules_dir/rules.openrcx.sky130A.min.calibre

# Constraints of the functional mode, which the layout stages time
set func_sdc constraints/aclr_sem.func.sdc

# Cells the flow must not add
# and2_0 abutting o21ai_0 or o21ai_1 breaks the kit's npc.2 spacing (4 markers in run s02), so neither
# smallest size is used.
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__o21ai_0
}

# Routing layers
set signal_layers met1-met4
set supply_layer met5
set all_layers {li1 met1 met2 met3 met4 met5}

# Floorplan: outline
# The L core holds the cells, every flop counted as its scan twin, the taps and the macros at the utilization below,
# and the notch is a quarter of the bounding box. The taps take 1.1% of the core, as measured at RTL freeze (52,561
# taps on 5.999 mm2 of core in run p01). A number in place of "measured" sizes the outline for that cell area.
set outline_cell_area measured
set tap_share 0.011
set target_utilization 0.42
set outline_aspect [expr {2800.0 / 2900.0}]
set notch_share 0.5

# The notch's lower edge lies on the row boundary at or below half the height, so that no row's rails run into it.
set row_height 2.72
proc notch_corner {die_width die_height} {
  global notch_share core_margin row_height
  set rows [expr {floor(($die_height * $notch_share - $core_margin) / $row_height + 1e-9)}]
  list [expr {round($die_width * $notch_share)}] [expr {$core_margin + $rows * $row_height}]
}
set core_margin 10.0

# Floorplan: keep-outs
set corner_keepout 150.0
set south_macro_floor 330.0
set south_pin_floor 350.0

# Floorplan: macros
# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their pins reach the routing tracks cleanly.
set macro_row_pitch 6.9
set macro_row_offset 0.8
set macro_min_spacing 60.0
set macro_spacing 70.0
set macro_edge_channel 50.0
set ring_strip 150.0
set fft_band 330.0
set narrow_channel 100.0
set macro_pin_band 15.0

# Floorplan: utilization band for the checks
# 42% +- 2 is the target. Only a result outside 36..48% fails: repair buffers, the clock tree and a netlist that still
# changes by a tenth move the figure by up to 6 points before routing.
set utilization_band {0.40 0.44}
set utilization_limits {0.36 0.48}

# Power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set core_strap_width 1.6
set core_strap_pitch 27.14
set core_strap_offset 13.57
set top_strap_width 3.1
set top_strap_pitch 180.0
set top_strap_offset 45.0
set macro_grid_halo 2.0

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin_height 1400.0

# Placement
set place_density 0.5
set global_place_options {}
set tap_distance 14

# Scan
set clk_chains 15
set ring_chain 15
set scan_bin_height 40.0

# Clock tree
# Every gate of clk is split into copies, and the ungated registers into clusters behind a buffer, about
# cluster_size registers to each; the tree builder makes each cluster's leaves. Inverters group the cluster
# drivers by place, distribution_fanout to an inverter at each level (the first level's, then the rest), until
# distribution_top remain under one centre inverter, and a trunk joins the centre to the pin.
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set cluster_buffer sky130_fd_sc_hd__clkbuf_8
set distribution_cell sky130_fd_sc_hd__clkinv_16
set cluster_size 32
set distribution_fanout {10 4}
set distribution_top 3

# Slew at the registers' clock pins at ss: sign-off allows 150 ps at tt, which is about 0.6 times the slew at ss
set clock_pin_slew 0.22
set trunk_stage_length 1000.0
set trunk_macro_clearance 15.0
# Pad cells of the balancing, from about 0.2 to 0.55 ns at ss, so that a branch can be brought within about
# 0.1 ns of its target; a round adds at most one pad to each branch. Their inputs load the feed about as much as
# a gate's clock pin, so that a pad does not delay the branch's siblings.
set pad_cells {
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
}
set pad_rounds 8
set pad_spacing 15.0
# SRAM ports clocked after the registers that capture their read data, by this much at ss between the port's early
# arrival and the latest capture register's late one (none in the releases, whose SRAM ports are balanced to the
# registers); the ratio is that of the SDC's late and early derates
set sram_clock_lead 0.0
set sram_clock_derate_ratio [expr {1.05 / 0.95}]
set sram_pad_limit 6
set sram_pad_tolerance 0.01
# Cells that each of those pads may take in the end, so that the port comes nearer its goal (none: pads stay as set)
set sram_pad_trim_cells {}
set clock_max_skew 0.15
set skew_target 0.25
set insertion_target 2.5
# Spare flops, kept only once the tree is built (none in the releases, whose spares came by ECO)
set spare_flop_pattern ""

# Timing repair after the tree and after global routing
set setup_margin 0.1
set hold_margin 0.1

# Global routing
# Capacity kept back on met1 to met4, as a flat block with SRAMs needs; the placer never sees these, since they are
# set only before global routing.
set routing_adjustments {met1 0.2 met2 0.25 met3 0.05 met4 0.05}
set congestion_iterations 100
# Overflow counts against the adjusted capacity. A few tracks over it on isolated gcell edges still leave free tracks
# there, which detailed routing takes; more than this points to a placement fault and stops the flow.
set global_route_overflow_limit 10
set global_route_wns_floor -0.3
set slew_margin 10
set cap_margin 10
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# Fill and detailed routing
# Decap cells beside o21ai_0 and and2_0 broke npc.2 at sign-off (41 markers in run s01); neither cell is used since.
set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set route_end_iteration 64

# Revision
# Revision B cedes a strip along the south edge and keeps revision A's coordinates, netlist, macros and side pins.
# The macro floor and the side-pin floor keep their heights from revision A, which were chosen so that B moves
# neither. Below the macros B keeps a channel of its own to the new core edge.
set flow_revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "A"}]
if {$flow_revision ni {A B}} {
  error "settings: no revision $flow_revision"
}
# A grade is a new layout of either revision from its own synthesis, in the outline, pins and met5 of a released
# layout of that revision; its settings follow all others. Only the releases read revision A's netlist.
set flow_grade [expr {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""}]
set cts_input 8_detail_place
if {$flow_revision eq "B" && !$flow_grade} {
  set revision_a_netlist $::env(FLOW_REVISION_A_NETLIST)
  set revision_a_def $::env(FLOW_REVISION_A_DEF)
}
if {$flow_revision eq "B"} {
  set south_strip 229.0
  set south_macro_channel 60.0

  # 47% +- 2 is the target, with the same room of 6 points as revision A
  set target_utilization 0.47
  set utilization_band {0.45 0.49}
  set utilization_limits {0.41 0.53}
}

# ECO on the routed layout
# Sign-off reads hold at the fast corner and slew at the slow one each in a session of its own, with another
# extraction. Its wire capacitance is 12% lower on the median net than the layout tool's, but up to 1.38 times as
# high on a few nets (30 of 20,000 above 1.2), so slew is repaired with 20% in hand, before and after the setup
# repair. A margin of 30% strung two dozen buffers on long SRAM address nets and broke setup by up to 3.9 ns.
set eco_hold_margin 0.1
set eco_slew_margin 20

# Settings of a grade, last, so that they take the place of any above
if {$flow_grade} {
  source $::env(FLOW_GRADE_SETTINGS)
}
