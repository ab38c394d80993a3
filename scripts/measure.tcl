source [file join [file dirname [info script]] .. flow settings.tcl]

set rows {}
set misses {}
proc row {figure target measured {verdict ""}} {
  global rows misses
  lappend rows [list $figure $target $measured $verdict]
  if {$verdict eq "miss"} {
    lappend misses $figure
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# bounds of the specification's goals, from its limits
proc goal_bound {figure} {
  set channel [open $::env(LIMITS)]
  set text [read $channel]
  close $channel
  if {![regexp "figure = \"$figure\"\\s+max = (\[0-9.\]+)" $text -> bound]} {
    error "no bound for $figure in $::env(LIMITS)"
  }
  return $bound
}

# figures printed by the bench runs of the last sign-off, by run
proc bench_figures {name} {
  set values [dict create]
  foreach log [lsort [glob -nocomplain -directory $::env(BENCH_LOGS) run.*.log]] {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp "^FIGURE $name (\[0-9.\]+)\\s*$" $line -> value]} {
        dict set values [string range [file rootname [file tail $log]] 4 end] $value
      }
    }
    close $channel
  }
  return $values
}

# the clock tree is built when the clock port drives only buffers and inverters
proc tree_built {clock} {
  set net [[$::block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf\w+|diode)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {[llength [$net getITerms]] > 0}]
}

proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $low $mean $high
}

# the tree's structure from the clock port: buffers and inverters on the free clock and behind clock gates, and the
# buffer levels from the port to each register, counted through the gates
proc tree_structure {clock} {
  set counts [dict create free 0 gated 0 gates 0]
  set levels {}
  set todo [list [list [[$::block findBTerm $clock] getNet] 0 free]]
  while {[llength $todo]} {
    lassign [lindex $todo end] net depth side
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf\w+)_\d+$} $master]} {
        dict incr counts $side
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [list [$output getNet] [expr {$depth + 1}] $side]
          }
        }
      } elseif {[string match *dlclkp* $master]} {
        dict incr counts gates
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend todo [list $output $depth gated]
        }
      } elseif {![[$inst getMaster] isBlock] && [string match *CLK* [[$iterm getMTerm] getName]]} {
        lappend levels $depth
      }
    }
  }
  if {![llength $levels]} {
    error "no register found below $clock"
  }
  list [dict get $counts free] [dict get $counts gated] [dict get $counts gates] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]
}

# a register is gated when its clock net leads back through buffers to a clock gate
proc behind_gate {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $driver]} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *dlclkp* $master]} {
      return 1
    }
    if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf\w+)_\d+$} $master]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

proc measure {} {
  global block dbu utilization_range aspect_ratio west_pins east_pins
  set_thread_count $::env(THREADS)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {[file extension $::env(IN)] eq ".def"} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
    read_def $::env(IN)
  } else {
    read_db $::env(IN)
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "no placed design in $::env(IN)"
  }
  set dbu [$block getDefUnits]

  # areas
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      # fill and decap cells have supply pins only
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set cells [expr {$cells + $area}]
          break
        }
      }
    }
  }
  set utilization [expr {100.0 * ($cells + $taps + $macros) / ($core_width * $core_height)}]
  lassign $utilization_range low high
  row "utilization" [format "%.0f to %.0f %%" [expr {100 * $low}] [expr {100 * $high}]] [format "%.1f %%" $utilization] \
    [expr {$utilization >= 100 * $low && $utilization <= 100 * $high ? "met" : "miss"}]
  row "  cells, taps, macros" "" [format "%.0f, %.0f, %.0f um2" $cells $taps $macros]
  row "core" "" [format "%.1f x %.1f um" $core_width $core_height]
  row "die" "" [format "%.1f x %.1f um" [microns [$die dx]] [microns [$die dy]]]
  set aspect [expr {$core_width / $core_height}]
  row "core aspect ratio" [format "%.1f, within 5 %%" $aspect_ratio] [format "%.3f" $aspect] \
    [expr {abs($aspect / $aspect_ratio - 1.0) <= 0.05 ? "met" : "miss"}]

  # pin sides
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group [expr {[string match $west_pins $name] ? $west_pins : [string match $east_pins $name] ? $east_pins : "others"}]
    set pins [$bterm getBPins]
    set side none
    foreach pin $pins {
      set box [$pin getBBox]
      set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    }
    dict incr sides $group,$side
  }
  foreach {group wanted} [list $west_pins west $east_pins east others south] {
    set found {}
    set wrong 0
    foreach side {west east south north inside none} {
      if {[dict exists $sides $group,$side]} {
        lappend found "[dict get $sides $group,$side] $side"
        if {$side ne $wanted} {
          incr wrong
        }
      }
    }
    row "pins $group" $wanted [expr {[llength $found] ? [join $found ", "] : "none"}] \
      [expr {$wrong || ![llength $found] ? "miss" : "met"}]
  }

  # clock arrival at the registers and at the SRAM clock pins, slow corner, without derates
  set built 1
  foreach clock {core_clk link_clk} {
    if {![tree_built $clock]} {
      set built 0
    }
  }
  if {!$built} {
    foreach clock {core_clk link_clk} {
      row "$clock skew, insertion delay" "" "not built" [expr {$::env(TREE) ? "miss" : ""}]
    }
  } else {
    set ::sdc_mode func
    read_sdc $::env(SDC)
    unset_timing_derate
    set_propagated_clock [all_clocks]
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {$::env(SPEF) ne ""} {
      read_spef $::env(SPEF)
      set wires "extracted, [file tail $::env(SPEF)]"
    } else {
      estimate_parasitics -placement
      set wires "placement estimate"
    }
    set sram_pins [get_pins -of_objects [get_cells -filter "ref_name=~sky130_sram_*"] -filter "is_clock==1"]
    if {![llength $sram_pins]} {
      error "no SRAM clock pins found"
    }
    set sram_sinks 0
    foreach clock {core_clk link_clk} {
      set sinks [dict create registers {} "SRAM clock pins" {} "gated registers" {} "free registers" {}]
      foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
          error "no clock arrival at [get_full_name $pin]"
        }
        set sink [list $arrival [get_full_name $pin]]
        if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
          dict lappend sinks "SRAM clock pins" $sink
        } else {
          dict lappend sinks registers $sink
          dict lappend sinks [expr {[behind_gate $pin] ? "gated registers" : "free registers"}] $sink
        }
      }
      if {![llength [dict get $sinks registers]]} {
        error "no registers on $clock"
      }
      incr sram_sinks [llength [dict get $sinks "SRAM clock pins"]]
      set all [concat [dict get $sinks registers] [dict get $sinks "SRAM clock pins"]]
      foreach what [list registers "SRAM clock pins" "gated registers" "free registers" "all sinks"] {
        set group [expr {$what eq "all sinks" ? $all : [dict get $sinks $what]}]
        if {![llength $group]} continue
        set group [lsort -real -index 0 $group]
        lassign [span [lmap sink $group { lindex $sink 0 }]] low mean high
        row "$clock at [llength $group] $what" "" [format "skew %.3f ns, arrival %.3f / %.3f / %.3f ns" \
          [expr {$high - $low}] $low $mean $high]
        row "  earliest" "" [format "%.3f ns %s" {*}[lindex $group 0]]
        row "  latest" "" [format "%.3f ns %s" {*}[lindex $group end]]
      }
    }
    foreach clock {core_clk link_clk} {
      lassign [tree_structure $clock] free gated gates low high
      row "$clock tree" "" [format "%d buffers, %d free and %d behind %d gates; %d to %d levels" \
        [expr {$free + $gated}] $free $gated $gates $low $high]
    }
    # every SRAM clock pin must sit on one of the clocks
    if {$sram_sinks != [llength $sram_pins]} {
      error "$sram_sinks of [llength $sram_pins] SRAM clock pins have a clock arrival"
    }
    row "arrivals" "" "slow corner, no derates, min / mean / max, $wires"
  }

  # bench figures
  set interval [bench_figures group_interval_cycles]
  set bound [goal_bound bench_group_interval_cycles]
  if {![dict size $interval]} {
    row "group interval" "at most $bound core cycles" "not run"
  } else {
    set value [expr {[dict exists $interval test=workload] ? [dict get $interval test=workload] : [lindex [dict values $interval] 0]}]
    row "group interval" "at most $bound core cycles" "$value" [expr {$value <= $bound ? "met" : "miss"}]
  }
  set latency [bench_figures latency_cycles]
  set bound [goal_bound bench_max_latency_cycles]
  if {![dict size $latency]} {
    row "latency" "at most $bound core cycles" "not run"
  } else {
    set value [tcl::mathfunc::max {*}[dict values $latency]]
    row "latency" "at most $bound core cycles" "$value (worst of [dict size $latency] runs)" [expr {$value <= $bound ? "met" : "miss"}]
  }
}

if {[catch measure message]} {
  puts "FAIL measure could not run: $message"
  exit 1
}

set lines [list "measured on $::env(IN)" [format "%-34s %-24s %-50s %s" figure target measured result]]
foreach entry $rows {
  lappend lines [format "%-34s %-24s %-50s %s" {*}$entry]
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $misses]} {
  puts "FAIL measure: [join $misses {, }]"
  exit 1
}
puts "PASS measure"
exit 0
