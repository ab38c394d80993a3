set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]

# the spliced layout as the revision's database and netlists, with no cell added
global_connect
check_placement -verbose
check_design metal_final

set physical [concat $decap_masters $fill_masters [list $tap_master]]
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $physical $::env(OUT).v
write_verilog -include_pwr_gnd $::env(OUT).pg.v

# timing on extracted wires
foreach {corner rules} [list slow $::env(RULES_MAX) fast $::env(RULES_MIN)] {
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(REPORTS)/metal_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORTS)/metal_$corner.spef
}
timing_table metal "metal revision, extracted"

# no cell may be added, so a slew or load miss on a net that the change touched has to be mended in the script
set channel [open $::env(NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel
set report $::env(REPORTS)/metal_electrical.txt
report_check_types -max_slew -max_capacitance -violators > $report
set channel [open $report]
set misses {}
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin slack]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && [get_full_name $net] in $changed} {
    lappend misses "$pin ([get_full_name $net]) $slack"
  }
}
close $channel
if {[llength $misses]} {
  error "the change leaves [llength $misses] slew or load misses on its nets: [join [lrange $misses 0 9] {, }]"
}
puts "metal revision: no slew or load miss on the [llength $changed] changed nets"
