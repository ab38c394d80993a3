source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_design global_place

write_db $::env(OUT).odb
