# The clock tree stage sources this file to build a tree on the kit's nominal extraction rules. It holds the router's
# own command because OpenROAD's per-layer values from the same rules (scripts/nominal_rc.py) foretold the routed clock
# arrivals far worse and built a poorer tree (runs/four-lane-tree.rst, Wire model).
set_extraction_rules_file $::env(RULES_NOM)
