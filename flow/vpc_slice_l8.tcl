# floorplan
# the cells' placed area, taps, repair and spares included, that puts the first placement at 45% of a 2:1 core: the
# trial at the plan's 0.76 mm2 placed at 42.7% of 3,889.8 x 1,944.8 um (runs/derivative.rst, Outline)
set planned_cell_area 594000.0
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
# the corner-turn SRAM takes the west column at mid-height, with the ingress FIFO and parser by the west pins above and
# below it, and the band's west end east of it
set turn_west_gap 20.0
set turn_east_room 0.0
set pins_scaled 1
