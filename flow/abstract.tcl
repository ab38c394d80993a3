set untimed 1
source [file join [file dirname [info script]] open.tcl]

write_abstract_lef $::env(HANDOFF)/$::env(DESIGN).lef
