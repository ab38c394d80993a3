# floorplan
# cells of the eight-lane derivative, about 39,000 synthesized and 0.76 mm2 placed with taps, tree, repair and
# spares (doc/spec.rst, Eight-lane derivative)
set planned_cell_area 760000.0
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
# the corner-turn SRAM takes the west column at mid-height, with the ingress FIFO and parser by the west pins above and
# below it, and the band's west end east of it
set turn_west_gap 20.0
set turn_east_room 0.0
set pins_scaled 1
