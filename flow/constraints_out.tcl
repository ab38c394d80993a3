# the mode's constraints as the timer reads them, with each mean-arrival budget and reference pin resolved
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
write_sdc -map_hpins $::env(HANDOFF)/$::env(DESIGN)_$::env(MODE).sdc
