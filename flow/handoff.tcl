# one corner a session, so that each view carries its own corner's delays
set ::clock_tree_built 1
set untimed 1
source [file join [file dirname [info script]] open.tcl]
set corner $::env(CORNER)
set out $::env(HANDOFF)

# parasitics of this corner
define_process_corner -ext_model_index 0 $::env(RULES)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $out/$::env(DESIGN)_$corner.spef
read_spef $out/$::env(DESIGN)_$corner.spef

# timing view, from constraints without driving cells, since a driving cell would be counted into every arc
read_sdc $::env(SDC)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$corner.lib
report_checks -path_delay min_max -format end
