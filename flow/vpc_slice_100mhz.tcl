# placement
# the grade's faster arithmetic and its hold buffers crowd the band between the bank rows more than the 82.5 MHz
# build does, and at target densities of 0.60 and 0.55 the last global route kept one gcell edge there over its
# capacity; at 0.50 it kept none, for 0.07 ns less setup slack at global route than at 0.60
set place_density 0.50
