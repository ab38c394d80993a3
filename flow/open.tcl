source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(THREADS)

# from the clock tree on, setup is repaired at the slow corner and hold at the fast one
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

if {[file extension $::env(IN)] eq ".v"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(IN)
  link_design $::env(DESIGN)
} elseif {[file extension $::env(IN)] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(IN)
} else {
  read_db $::env(IN)
}

# the platform's wire values, which are nominal; with both corners loaded, each corner takes them scaled as the kit's
# max and min extraction rules differ from its nominal ones; the clock tree stage calls this again after building the
# tree on other values
proc corner_wire_values {} {
  if {[info exists ::env(FAST_LIBS)]} {
    rename set_layer_rc nominal_layer_rc
    rename set_wire_rc nominal_wire_rc
    proc set_layer_rc {args} {
      foreach {corner scale} $::rc_scale {
        lassign $scale resistance capacitance
        set values [dict create {*}$args]
        foreach {key factor} [list -resistance $resistance -capacitance $capacitance] {
          if {[dict exists $values $key]} {
            dict set values $key [expr {[dict get $values $key] * $factor}]
          }
        }
        nominal_layer_rc {*}$values -corner $corner
      }
    }
    proc set_wire_rc {args} {
      foreach corner [dict keys $::rc_scale] {
        nominal_wire_rc {*}$args -corner $corner
      }
    }
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    rename set_layer_rc ""
    rename set_wire_rc ""
    rename nominal_layer_rc set_layer_rc
    rename nominal_wire_rc set_wire_rc
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  }
}

if {![info exists untimed]} {
  read_sdc $::env(SDC)
  set_dont_use $::env(LAYOUT_DONT_USE)
  corner_wire_values
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
