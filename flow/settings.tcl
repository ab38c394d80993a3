# floorplan
set site unithd
set target_utilization 0.45
set aspect_ratio 2.0
set core_margin 10.0
set cell_growth 1.15
set planned_cell_area 450000.0
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set turn_master sky130_sram_2kbyte_1rw1r_32x512_8
set bank_instances g_bank*
set turn_instance u_corner_turn*
set bank_channel 40.0
set write_bus_channel 50.0
set east_region 150.0
set turn_west_gap 60.0
set turn_east_room 150.0
set sram_grid 6.9
set sram_top_offset 0.8
set macro_halo 5.0
# SRAMs whose read data register is placed in a strip of this depth along their read data pins
set read_register_macros {}
set read_register_strip 20.0
set read_data_pins dout1*
set min_tapped_gap 14.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set pin_layer_horizontal met3
# 1 spreads the pin DEF's pins over a die of another size, each on its own edge and in its order
set pins_scaled 0
set pin_layer_vertical met2
set west_pins in_*
set east_pins out_*

# power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6
set macro_grid_halo 2.0

# placement
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.60
set setup_margin 0.5

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# leaf clusters of up to 35 registers within 100 um, and a skew bound that lets the builder balance the gated branches
# without padding the free ones: with the stock clusters and a bound of 0.15 ns it padded the free branches to the depth
# of the gated ones, 409 buffers on the free clock at 82.5 MHz (7.8 mW by the placement estimate), against 377 (5.9 mW)
# with clusters of 30 (runs/power-recovery.rst); clusters of 35 saved more but raised the skew on the platform's wire
# values, and on the rules they take 0.58 mW off the tree of clusters of 30 at the same skew (runs/four-lane-tree.rst)
set clock_max_skew 0.4
set clock_cluster_size 35
set clock_cluster_diameter 100
set clock_sink_slew 0.25
# wire values that the tree is built on: empty for the platform's values scaled by corner, or nominal for the kit's
# nominal extraction rules (the file that TREE_WIRES names), from which the estimates foretell the router's extraction;
# on the platform's values the placement estimate foretold the routed core_clk arrivals poorly (correlation 0.50) and
# the routed tree read 0.452 ns of register skew against the builder's bound of 0.4 (runs/four-lane-tree.rst)
set clock_tree_wires nominal
# for a tree on the rules, the wire values that the repairs after the tree work on: tree, those of the tree, or corner,
# each corner's own, as the later stages use; on the nominal rules the slow corner's wires read faster than their
# extraction, and the repairs left 0.33 ns less setup slack at sign-off (runs/four-lane-tree.rst, Attempts)
set cts_repair_wires corner
set cts_setup_margin 0.3
set hold_margin 0.12

# routing
# the band between the two bank rows carries the crossbar and lane buses, and cuts of 0.45 and 0.35 on met1 and met2
# overflowed there by some 300 tracks, so the cuts stay small; with the clock gates of release 1.2 the 82.5 MHz grade
# kept one gcell edge of that band (x 2229 um, y 718 um) one track over capacity at cuts of 0.10 and 0.05, as the 100 MHz
# grade did before, and takes its cuts
set layer_adjustments {met1 0.05 met2 0.05 met3 0.0 met4 0.0}
set groute_setup_margin 0.1
set slew_margin 15
# behind hold repair, whose delay cells at the ingress pins drive the FIFO's eight entries some 300 um away: one such
# net read 0.64 ns on the global routes and 0.80 ns at sign-off (limit 0.75 ns) on the 82.5 MHz base of the port
# repairs, so the limits are repaired there to a wider margin
set hold_slew_margin 30
set cap_margin 10
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# corners after the tree
# resistance and capacitance factors of the kit's max and min extraction rules over its nominal ones, met1 to met4;
# the max rules raise resistance by a third and leave capacitance about as it is, the min rules lower both
set rc_scale {slow {1.34 1.0} fast {0.76 0.90}}

# spare modules
# control units get flops of their clock, two of them on the link side of each FIFO, and every placed cell has a
# module within reach
set spare_gates {nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1 mux2_1 a21oi_1 o21ai_1 buf_4 buf_4 dlygate4sd3_1}
set spare_flop sdfrtp_1
set spare_diode diode_2
set spare_tie conb_1
set spare_units {
  u_ingress_parser core_clk 8 u_corner_turn core_clk 8 u_issue_sequencer core_clk 6 u_egress_buffer core_clk 8
  u_ingress_fifo link_clk 2 u_egress_buffer link_clk 2
}
set spare_band_pitch 350.0
set spare_macro_gap 20.0
set spare_reach 200.0
set spare_reach_margin 15.0
set spare_bin 20.0
# a metal change breaks a long wire by spare buffers at most this far apart, within the antenna limit of met3 into a
# buffer or AOI21 input
set spare_hop 400.0
# a spliced single-strength gate farther than this from its loads drives them through a spare buffer
set spare_local 60.0

# functional ECO
# nets that the RTL keeps, by their names in the netlist; the ECO takes them as the bounds of its cones and drives a
# changed one anew in place: the write rule of the banks and the parser's queue (commit_ok); keeping the rule's hold
# term as well slowed the lanes' products by 0.5 to 0.7 ns in synthesis at all three grades, so it is not kept
set eco_kept_nets {commit_ok}

# scan
set scan_chains {link_clk {0 1 2} core_clk {3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_enable_port scan_en
set sync_first_stage {\.(stage1|meta)(\W|$)}
set scan_strip_width 120.0
set scan_out_buffer sky130_fd_sc_hd__buf_2

# checks of the placed design
set utilization_range {0.40 0.50}
set chain_length_spread 0.10

# a speed grade's own settings replace the ones above
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
