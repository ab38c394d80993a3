source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {[file extension $::env(IN)] eq ".v"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(IN)
}

if {![info exists untimed]} {
  read_sdc $::env(SDC)
  set_dont_use $::env(LAYOUT_DONT_USE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
