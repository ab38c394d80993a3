# timing of the issue loop on one saved stage: the decision flop's input path, its fanout tree and its worst load
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow open.tcl]
if {$routed} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set decision [get_cells {u_issue_sequencer.issue$_DFF*}]
if {[llength $decision] != 1} {
  error "issue loop: expected one decision flop, found [llength $decision]"
}
set flop [get_full_name $decision]
set report [open $::env(REPORT) w]
puts $report "stage $::env(IN)"

# fanout tree of the decision
# walk through buffers and inverters from the flop's output and count the levels and the endpoints
proc driven_pins {net} {
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend pins $pin
  }
  return $pins
}
set frontier [get_nets -of_objects [get_pins $flop/Q]]
set level 0
set endpoints 0
set repeaters 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach pin [driven_pins $net] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
        incr repeaters
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $out]
        }
      } else {
        incr endpoints
      }
    }
  }
  set frontier $next
  incr level
}
puts $report "decision flop $flop: $endpoints loads behind $repeaters buffers and inverters in [expr {$level - 1}] levels"
close $report

# setup at the slow corner, or hold where the session holds the fast corner's views (CHECK=min)
set check [expr {[info exists ::env(CHECK)] && $::env(CHECK) ne "" ? $::env(CHECK) : "max"}]
sta::redirect_file_append_begin $::env(REPORT)
puts "\nworst $check path into the decision"
report_checks -path_delay $check -to [get_pins $flop/D] -format full_clock_expanded -digits 3 -fields {fanout cap slew}
puts "\nworst $check path from the decision"
report_checks -path_delay $check -from [get_pins $flop/CLK] -format full_clock_expanded -digits 3 -fields {fanout cap slew}
sta::redirect_file_end
puts "issue loop report in $::env(REPORT)"
