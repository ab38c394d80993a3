source [file join [file dirname [info script]] .. flow settings.tcl]

proc net_of {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net named $name"
  }
  return $net
}

proc cell_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# a flop with both outputs may leave one of them open
proc output_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    if {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
      return $pin
    }
  }
  return ""
}

# loads of a net through buffers and inverters, each with the inversions on its way
proc loads_of {net} {
  set pending [list [list $net 0]]
  set found {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set master [cell_of $pin]
      # antenna repair leaves some gates with an open output on long nets
      if {[output_pin [get_cells -of_objects $pin]] eq ""} {
        continue
      }
      if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
        lappend pending [list [get_nets -of_objects [output_pin [get_cells -of_objects $pin]]] $inverted]
      } elseif {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        lappend pending [list [get_nets -of_objects [output_pin [get_cells -of_objects $pin]]] [expr {!$inverted}]]
      } else {
        lappend found [list $pin $inverted]
      }
    }
    lappend found [list "net:[get_full_name $net]" $inverted]
  }
  return $found
}

# clock port behind a clock pin, through the tree's buffers and the clock gates
set roots [dict create]
proc clock_root {net} {
  global roots
  set trail {}
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [get_full_name $net]
    if {[dict exists $roots $name]} {
      set root [dict get $roots $name]
      break
    }
    lappend trail $name
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers]} {
      set root [expr {[llength [get_ports -quiet $name]] ? $name : "undriven"}]
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set next ""
    foreach pin {CLK A} {
      set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name==$pin"]
      if {$input ne ""} {
        set next [get_nets -quiet -of_objects $input]
        break
      }
    }
    if {$next eq ""} {
      set root "[get_full_name $cell] ([get_property $cell ref_name])"
      break
    }
    set net $next
  }
  foreach name $trail {
    dict set roots $name $root
  }
  return $root
}

# reset value of each register bit in the reference netlist: 0, 1, or h where the flop has no asynchronous reset
proc reference_resets {file} {
  set resets [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*sky130_fd_sc_hd__(\w+)_\d+\s+\\?(\S+)\s} $line -> master name]} continue
    if {![regexp {^s?e?df(\w)} $master -> kind]} continue
    switch -- $kind {
      r {set value 0}
      s {set value 1}
      x {set value h}
      default {
        close $channel
        error "flop $name in $file is a $master, whose reset value is not known"
      }
    }
    set register [register_of $name]
    if {[dict exists $resets $register] && [dict get $resets $register] ne $value} {
      close $channel
      error "register $register has flops of two reset values in $file"
    }
    dict set resets $register $value
  }
  close $channel
  if {![dict size $resets]} {
    error "no flops in $file"
  }
  return $resets
}

# synthesis names each flop after its register bit, with a suffix for its kind
proc register_of {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} register
  return $register
}

proc trace_chains {} {
  global scan_chains
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)

  # stitch report
  set stitched [dict create]
  set channel [open $::env(STITCH_REPORT)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain clock length first last]} {
      close $channel
      error "unreadable line in $::env(STITCH_REPORT): $line"
    }
    dict set stitched $chain [list $clock $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
  }
  close $channel

  set problems {}
  set table {}
  set orders [dict create]
  set seen [dict create]
  dict for {clock chains} $scan_chains {
    foreach chain $chains {
      set loads [loads_of [net_of "scan_in\[$chain\]"]]
      set members {}
      while 1 {
        set next {}
        set out ""
        foreach load $loads {
          lassign $load pin inverted
          if {$pin eq "net:scan_out\[$chain\]"} {
            set out $load
          } elseif {![string match net:* $pin] && [get_property $pin lib_pin_name] eq "SCD"} {
            lappend next $load
          }
        }
        if {$out ne ""} {
          if {[lindex $out 1]} {
            lappend problems "chain $chain reaches scan_out inverted"
          }
          break
        }
        if {[llength $next] != 1} {
          lappend problems "chain $chain breaks after [expr {[llength $members] ? [lindex $members end] : "scan_in"}] with [llength $next] scan loads"
          break
        }
        lassign [lindex $next 0] pin inverted
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$inverted} {
          lappend problems "chain $chain reaches $name inverted"
        }
        if {[dict exists $seen $name]} {
          lappend problems "$name is in chains [dict get $seen $name] and $chain"
          break
        }
        dict set seen $name $chain
        set source [clock_root [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]]]
        if {$source ne $clock} {
          lappend problems "$name in chain $chain is clocked from $source, not $clock"
        }
        lappend members $name
        set loads [loads_of [get_nets -of_objects [output_pin $cell]]]
      }
      set length [llength $members]
      dict set orders $chain $members

      # against the stitch report
      if {![dict exists $stitched $chain]} {
        lappend problems "chain $chain is missing from the stitch report"
      } else {
        lassign [dict get $stitched $chain] report_clock report_length first last
        if {$report_clock ne $clock || $report_length != $length} {
          lappend problems "chain $chain traces as $clock with $length flops, the stitch report gives $report_clock with $report_length"
        }
        if {$length && ([lindex $members 0] ne $first || [lindex $members end] ne $last)} {
          lappend problems "chain $chain runs from [lindex $members 0] to [lindex $members end], the stitch report from $first to $last"
        }
      }
      lappend table [list $chain $clock $length]
    }
  }

  # flops outside every chain
  set flops 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name==SCD"] eq ""} continue
    incr flops
    if {![dict exists $seen [get_full_name $cell]]} {
      lappend problems "[get_full_name $cell] is in no chain"
    }
  }

  # traced chains
  set report [open $::env(OUT_DIR)/chains.txt w]
  foreach row [lsort -integer -index 0 $table] {
    puts $report [join $row]
  }
  close $report
  set order [open $::env(OUT_DIR)/chain_order.txt w]
  dict for {chain members} $orders {
    set position 0
    foreach name $members {
      puts $order "$chain [incr position] $name"
    }
  }
  close $order

  # reset value at each position of each chain, taken from the reference netlist by register name
  set resets [reference_resets $::env(RESET_REFERENCE)]
  set expected [dict create]
  set counts [dict create 0 0 1 0 h 0]
  dict for {chain members} $orders {
    set values ""
    foreach name $members {
      set register [register_of $name]
      # a spare flop has no register in the RTL, so its own cell gives its reset value
      if {![dict exists $resets $register] && [regexp {^spare\d+_flop$} $name]} {
        set master [get_property [get_cells $name] ref_name]
        if {[regexp {^sky130_fd_sc_hd__s?e?dfr} $master]} {
          dict set resets $register 0
        }
      }
      if {![dict exists $resets $register]} {
        lappend problems "$name has no register $register in the reference netlist"
        append values h
        continue
      }
      set value [dict get $resets $register]
      dict incr counts $value
      append values $value
    }
    dict set expected $chain $values
  }

  # the shift bench takes the stitched lengths, so that it also runs where the trace disagrees
  set plusargs [open $::env(OUT_DIR)/chains.f w]
  dict for {chain entry} $stitched {
    lassign $entry clock length
    puts $plusargs "+length_$chain=$length +link_$chain=[expr {$clock eq "link_clk"}]"
    if {[dict exists $expected $chain]} {
      puts $plusargs "+reset_$chain=[dict get $expected $chain]"
    }
  }
  close $plusargs
  puts "reset values from $::env(RESET_REFERENCE): [dict get $counts 0] flops to 0,\
    [dict get $counts 1] to 1, [dict get $counts h] without reset"
  puts "$flops scan flops, [dict size $seen] in [llength $table] chains"
  return $problems
}

if {[catch trace_chains problems]} {
  puts "FAIL scan chains could not be traced: $problems"
  exit 1
}
foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
if {[llength $problems]} {
  puts "FAIL scan chains: [llength $problems] problem(s)"
  exit 1
}
puts "PASS scan chains traced and equal to the stitch report"
exit 0
