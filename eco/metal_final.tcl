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
