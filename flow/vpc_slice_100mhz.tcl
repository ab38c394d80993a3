# routing
# the grade's faster arithmetic, its hold buffers and the clock trunks crowd one spot of the band between the bank
# rows, near x 1850 um, where the global route kept one gcell edge over its adjusted capacity at every placement
# density tried (0.50 to 0.60, with and without routability-driven placement); with 12% of the tracks in use over
# the die, smaller reserves clear it, and detailed routing stays clean
set layer_adjustments {met1 0.05 met2 0.05 met3 0.0 met4 0.0}
