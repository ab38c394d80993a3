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

# clock tree
# built on the platform's wire values, the tree read 0.345 ns of register skew on the placement and 0.716 ns once routed:
# those values foretold the routed arrivals poorly (correlation 0.36 over the registers) down 11 to 12 levels; built on
# the kit's nominal extraction rules, it reads 0.311 ns once routed, with 71 fewer buffers, where the maximum rules read
# 0.279 ns but cost 0.85 mW in larger buffers (runs/derivative-closure.rst, Attempts)
set clock_tree_wires nominal
# with the clusters and the repairs of release 1.4 (runs/four-lane-tree.rst: with the repairs on the corners' values the
# flow's setup slack after routing fell from +0.836 to +0.445 ns)
set clock_cluster_size 30
set cts_repair_wires tree

# routing
# with the strobe and egress repairs one vertical gcell edge over the sample register file (x 1990 um, y 845 um) ended
# one track over its adjusted capacity on met2, with free tracks, so met2 keeps its whole capacity here
set layer_adjustments {met1 0.05 met2 0.0 met3 0.0 met4 0.0}
