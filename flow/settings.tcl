# floorplan
set site unithd
set target_utilization 0.45
set aspect_ratio 2.0
set core_margin 10.0
set cell_growth 1.15
set planned_cell_area 450000.0
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set turn_master sky130_sram_2kbyte_1rw1r_32x512_8
set bank_channel 40.0
set write_bus_channel 50.0
set east_region 150.0
set turn_west_gap 60.0
set turn_east_room 150.0
set sram_grid 6.9
set sram_top_offset 0.8
set macro_halo 5.0
set min_tapped_gap 14.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set pin_layer_horizontal met3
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

# scan
set scan_chains {link_clk {0 1 2} core_clk {3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_enable_port scan_en
set sync_first_stage {\.(stage1|meta)(\W|$)}
set scan_strip_width 120.0
set scan_out_buffer sky130_fd_sc_hd__buf_2

# checks of the placed design
set utilization_range {0.40 0.50}
set chain_length_spread 0.10
