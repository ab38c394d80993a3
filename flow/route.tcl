set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
set markers $::env(REPORTS)/route_drc.rpt
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS)/route_antennas.txt
check_placement -verbose

set channel [open $markers]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations} {
  error "the router left $violations violations, listed in $markers"
}

# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(OUT).odb
write_def $::env(OUT).def

# timing on extracted wires, max rules at the slow corner and min rules at the fast one
foreach {corner rules} [list slow $::env(RULES_MAX) fast $::env(RULES_MIN)] {
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(REPORTS)/route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORTS)/route_$corner.spef
}
timing_table route "detailed route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_design route
