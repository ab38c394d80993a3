# routing
# the grade's faster arithmetic, its hold buffers and the clock trunks crowd one spot of the band between the bank
# rows, near x 1850 um, where the global route kept one gcell edge over its adjusted capacity at every placement
# density tried (0.50 to 0.60, with and without routability-driven placement); with 12% of the tracks in use over
# the die, smaller reserves clear it, and detailed routing stays clean
set layer_adjustments {met1 0.05 met2 0.05 met3 0.0 met4 0.0}
# clock tree
# the grade keeps release 1.4's tree, on the platform's wire values with clusters of 30: on the kit's nominal rules its
# routed register skew fell from 0.569 to 0.29 ns, but in five attempts the setup slack stayed 0.15 to 0.69 ns under
# release 1.4's +0.991 ns, held by the ingress parser's beat gate enable, whose clock pin the balanced tree reaches
# 1.59 ns before the launching register (runs/four-lane-tree.rst)
set clock_tree_wires ""
set clock_cluster_size 30
