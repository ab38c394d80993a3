set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]

proc bare {name} {
  string map {\\ {}} $name
}

proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  lindex [split [bare [get_full_name [get_cells -of_objects $pin]]] .] 0
}

# pin centre in um and the odb net of a pin
proc location {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {[$pin is_top_level_port] || ![string match *dbITerm $object]} {
    set object [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
  }
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] [$object getNet]
}

# launch clock arrival of a path's first pin: the latest clock edge at its cell's clock pin that comes before it; a
# macro with several clock pins launches from the one of the same port number (dout1 from clk1)
proc launch_arrival {pin check data} {
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $clock_pins] > 1 && [regexp {(\d+)(\[\d+\])?$} [get_property $pin lib_pin_name] -> port]} {
    set clock_pins [lsearch -all -inline -regexp [lmap clock $clock_pins { get_full_name $clock }] "${port}\$"]
    set clock_pins [get_pins $clock_pins]
  }
  set best ""
  foreach clock_pin $clock_pins {
    foreach edge {rise fall} {
      set arrival [get_property $clock_pin arrival_${check}_$edge]
      if {[string is double -strict $arrival] && $arrival <= $data + 1e-6 && ($best eq "" || $arrival > [lindex $best 0])} {
        set best [list $arrival $edge]
      }
    }
  }
  if {$best eq ""} {
    error "no clock arrival at [get_full_name $cell] before [get_full_name $pin]"
  }
  return $best
}

# one path: delay by cells and wires, clock skew, wire length and load, and what limits it
proc describe {path check corner} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  set ns 1e9
  set capture [expr {[$path target_clk_delay] * $ns}]
  set crpr [expr {[$path check_crpr] * $ns}]
  set margin [expr {[$path margin] * $ns}]
  set target [expr {[$path target_clk_arrival] * $ns}]

  # launch side
  set sram 0
  if {[$first is_top_level_port]} {
    set launch [get_property [lindex $points 0] arrival]
    set latency ""
    set cells 0.0
  } else {
    lassign [launch_arrival $first $check [get_property [lindex $points 0] arrival]] launch edge
    set period [get_property [get_property $path startpoint_clock] period]
    set latency [expr {$launch - ($edge eq "fall" ? $period / 2.0 : 0.0)}]
    set cells [expr {[get_property [lindex $points 0] arrival] - $launch}]
    set sram [string match sky130_sram_* [get_property [get_cells -of_objects $first] ref_name]]
  }
  set output $cells

  # arcs along the path: within a cell, or a wire from a driver to a load
  set wires 0.0
  set stages [expr {[$first is_top_level_port] ? 0 : 1}]
  set manhattan 0.0
  set longest 0.0
  set nets [dict create]
  set loads [dict create]
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [get_property [lindex $points [expr {$index - 1}]] pin]
    set to [get_property [lindex $points $index] pin]
    set step [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    if {![$from is_top_level_port] && ![$to is_top_level_port] &&
        [get_full_name [get_cells -of_objects $from]] eq [get_full_name [get_cells -of_objects $to]]} {
      set cells [expr {$cells + $step}]
      incr stages
      continue
    }
    set wires [expr {$wires + $step}]
    lassign [location $from] x0 y0 net
    lassign [location $to] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set manhattan [expr {$manhattan + $length}]
    set longest [expr {max($longest, $length)}]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
    set sta_net [get_nets -of_objects $from]
    dict set loads [get_full_name $sta_net] [$sta_net wire_capacitance [sta::find_scene $corner] $check]
  }
  set load [expr {[tcl::mathop::+ 0.0 {*}[dict values $loads]] * 1e15}]
  set routed 0.0
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
    } else {
      set routed [expr {$routed + [$wire getLength] / double($::dbu)}]
    }
  }

  # clock skew as it costs slack, and the uncertainty left when the parts are added up
  if {$latency eq ""} {
    set skew ""
  } elseif {$check eq "max"} {
    set skew [expr {$latency - $capture - $crpr}]
  } else {
    set skew [expr {$capture - $latency + $crpr}]
  }
  set uncertainty [expr {$check eq "max" ? $target + $crpr - $margin - $required : $required - $target - $crpr - $margin}]

  set delay [expr {$arrival - $launch}]
  if {$check eq "min"} {
    set limit [expr {$skew ne "" && $skew >= $delay / 2.0 ? "clock skew" : "short path"}]
  } elseif {$skew ne "" && $skew >= $delay / 4.0} {
    set limit "clock skew"
  } elseif {$sram && $output >= $delay / 2.0} {
    set limit "SRAM clock-to-output"
  } elseif {$longest >= 300.0} {
    set limit [format "long wire, %.0f um" $longest]
  } else {
    set limit "$stages cell stages"
  }
  list [get_property $path slack] [get_full_name $first] [get_full_name [get_property $path endpoint]] [unit $first] \
    [unit [get_property $path endpoint]] $stages $delay $cells $wires $skew $uncertainty $manhattan $longest \
    [expr {[dict size $nets] && !$unrouted ? [format %.0f $routed] : "-"}] $load $limit
}

proc row {number entry} {
  lassign $entry slack start end start_unit end_unit stages delay cells wires skew uncertainty manhattan longest routed load \
    limit
  list [format "%2s %7.3f %-18s %-18s %6d %7.3f %7.3f %6.3f %7s %6.3f %7.0f %7.0f %7s %7.1f  %s" $number $slack $start_unit \
    $end_unit $stages $delay $cells $wires [if {$skew eq ""} { list - } { format %.3f $skew }] $uncertainty $manhattan \
    $longest $routed $load $limit] \
    "     $start -> $end"
}

proc header {} {
  format "%2s %7s %-18s %-18s %6s %7s %7s %6s %7s %6s %7s %7s %7s %7s  %s" # slack "start unit" "end unit" stages delay \
    cells wires skew uncert "pin um" longest routed "wire fF" limit
}

proc worst_paths {} {
  set count [expr {[info exists ::env(COUNT)] && $::env(COUNT) ne "" ? $::env(COUNT) : 5}]
  switch -- $::env(PARASITICS) {
    extracted {
      foreach {corner spef} [list slow $::env(SPEF) fast $::env(SPEF_FAST)] {
        if {$spef eq "" || ![file exists $spef]} {
          error "no $corner parasitics '$spef'"
        }
        read_spef -corner $corner $spef
      }
      set wires "extracted, [file tail $::env(SPEF)] and [file tail $::env(SPEF_FAST)]"
    }
    global_routing {
      estimate_parasitics -global_routing
      set wires "global-route estimate"
    }
    placement {
      estimate_parasitics -placement
      set wires "placement estimate"
    }
    default {
      error "no such parasitics: '$::env(PARASITICS)' (extracted, global_routing or placement)"
    }
  }
  set_propagated_clock [all_clocks]

  set groups {}
  set scope "every path group"
  if {[info exists ::env(PATH_GROUP)] && $::env(PATH_GROUP) ne ""} {
    set groups [list -path_group $::env(PATH_GROUP)]
    set scope "path group $::env(PATH_GROUP)"
  }
  set rows [list "worst paths on $::env(IN), [file tail $::env(SDC)], $wires, $scope"]
  set ends {}
  foreach {corner check title} {slow max "setup at the slow corner" fast min "hold at the fast corner"} {
    set paths [lrange [find_timing_paths {*}$groups -scenes $corner -path_delay $check -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
    if {[llength $paths] < $count} {
      error "only [llength $paths] $check paths at the $corner corner"
    }
    lappend rows "" "$title, $count worst endpoints" [header]
    set number 0
    foreach path $paths {
      lappend rows {*}[row [incr number] [describe $path $check $corner]]
      if {$check eq "max"} {
        lappend ends [get_full_name [get_property $path endpoint]]
      }
    }
  }

  # endpoints named by the caller, such as the worst of other stages
  if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    set channel [open $::env(ENDPOINTS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    lappend rows "" "setup at the slow corner, endpoints of $::env(ENDPOINTS)" [header]
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "no pin $name, named in $::env(ENDPOINTS)"
      }
      set path [lindex [find_timing_paths -scenes slow -path_delay max -to $pin -group_path_count 1] 0]
      if {$path eq ""} {
        error "no setup path to $name"
      }
      lappend rows {*}[row - [describe $path max slow]]
    }
  }
  if {[info exists ::env(ENDPOINTS_OUT)] && $::env(ENDPOINTS_OUT) ne ""} {
    set channel [open $::env(ENDPOINTS_OUT) w]
    puts $channel [join $ends \n]
    close $channel
  }

  lappend rows "" "delay: data arrival at the end less the launching clock's arrival at the start (ns), split into" \
    "cells, with the start's clock-to-output and each wire's load on its driver, and wires, the RC delay from driver" \
    "pin to load pin; skew: launch less capture latency less pessimism removal for setup, the reverse for hold, as it" \
    "costs slack (ns); uncert: what is left of the slack when the parts are added up, the clock uncertainty; pin um:" \
    "Manhattan distance from each driver pin to its load pin on the path, summed, and the longest of them; routed:" \
    "routed length of the path's nets, every branch of them (um); wire fF: wire capacitance of the path's nets at" \
    "the corner; limit: clock skew where it takes a quarter of the delay (half for hold), the SRAM's clock-to-output" \
    "where it is half, a wire of 300 um or more, else the stages"
  return $rows
}

if {[catch worst_paths rows]} {
  puts "FAIL worst-paths could not run: $rows"
  exit 1
}
set report [open $::env(REPORT) w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
exit 0
