set failed 0
set passed 0
proc verdict {name problems} {
  global failed passed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name: [llength $problems] miss(es)"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    incr passed
    puts "PASS $name"
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_of {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# loads of a net through the buffers and inverters that repair adds, each with the inversions on its way
proc through_buffers {net} {
  set nets [list [list $net 0]]
  set found {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        lappend found [list $iterm $inverted]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm $inverted]
      }
    }
  }
  return $found
}

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc run_checks {} {
  global dbu
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set_thread_count $::env(THREADS)
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(IN)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "no placed design in $::env(IN)"
  }
  set dbu [$block getDefUnits]
  lassign [box_of [$block getCoreArea]] x0 y0 x1 y1
  lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

  set macros {}
  set cells {}
  set used 0.0
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  verdict "every instance placed" [lmap name $unplaced { string cat "$name is not placed" }]

  # utilization
  set utilization [expr {$used / (($x1 - $x0) * ($y1 - $y0))}]
  lassign $utilization_range low high
  puts [format "utilization %.1f %% of a %.1f x %.1f um core" [expr {100 * $utilization}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  verdict "utilization" [expr {$utilization < $low || $utilization > $high ? [list [format "%.3f outside %s to %s" $utilization $low $high]] : {}}]

  # macros
  set problems {}
  set banks [dict create]
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    lassign [box_of [$inst getBBox]] lx ly ux uy
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$lx < $x0 || $ly < $y0 || $ux > $x1 || $uy > $y1} {
      lappend problems "$name leaves the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[[$inst getBBox] xMin] % $grid || [[$inst getBBox] yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {$master eq $bank_master} {
      regexp {(\d+)} $name -> bank
      set north [expr {$ly > ($y0 + $y1) / 2}]
      if {$bank % 2 == 0 && ($orient ne "MX" || !$north)} {
        lappend problems "bank $bank is $orient in the [expr {$north ? "north" : "south"}], not MX in the north"
      }
      if {$bank % 2 == 1 && ($orient ne "R0" || $north)} {
        lappend problems "bank $bank is $orient in the [expr {$north ? "north" : "south"}], not R0 in the south"
      }
      dict set banks $bank $lx
    } elseif {$master eq $turn_master} {
      if {$orient ne "R0"} {
        lappend problems "corner-turn SRAM $name is $orient, not R0"
      }
    } else {
      lappend problems "$name is an unexpected macro $master"
    }
  }
  set lanes [expr {[dict size $banks] / 2}]
  if {[dict size $banks] == 0 || [dict size $banks] % 2} {
    lappend problems "[dict size $banks] banks found, which make no lane columns"
    set lanes 0
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set x [dict get $banks [expr {2 * $lane}]]
    if {abs($x - [dict get $banks [expr {2 * $lane + 1}]]) > 0.01} {
      lappend problems "banks [expr {2 * $lane}] and [expr {2 * $lane + 1}] are not in one column"
    }
    if {$lane > 0 && $x <= [dict get $banks [expr {2 * $lane - 2}]]} {
      lappend problems "lane column $lane is not east of lane column [expr {$lane - 1}]"
    }
  }
  verdict "macro placement and orientation" $problems

  # keep-outs
  set problems {}
  set hard {}
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [box_of [$blockage getBBox]]
    } else {
      lappend hard [box_of [$blockage getBBox]]
    }
  }
  set zones {}
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] lx ly ux uy
    lappend zones [list [$inst getName] [expr {$lx - $macro_halo + 0.001}] [expr {$ly - $macro_halo + 0.001}] \
      [expr {$ux + $macro_halo - 0.001}] [expr {$uy + $macro_halo - 0.001}]]
  }
  foreach box $hard {
    lappend zones [list "hard blockage" {*}[lmap value $box { expr {$value} }]]
  }
  foreach inst $cells {
    lassign [box_of [$inst getBBox]] lx ly ux uy
    foreach zone $zones {
      lassign $zone what zx0 zy0 zx1 zy1
      if {$lx < $zx1 && $ux > $zx0 && $ly < $zy1 && $uy > $zy0} {
        lappend problems "[$inst getName] lies within the keep-out of $what"
      }
    }
  }
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] lx ly ux uy
    foreach other $macros {
      lassign [box_of [$other getBBox]] olx oly oux ouy
      set gap [expr {$olx - $ux - 2 * $macro_halo}]
      if {$gap <= 0 || $oly >= $uy || $ouy <= $ly || $gap > 2 * $bank_channel} continue
      set covered 0
      foreach box [concat $soft $hard] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $ux + $macro_halo + 0.01 && $bx1 >= $olx - $macro_halo - 0.01} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend problems "the channel between [$inst getName] and [$other getName] has no blockage"
      }
    }
  }
  verdict "halos and blockages" $problems

  # pins
  set problems {}
  set layers [split $signal_layers -]
  set tech [ord::get_db_tech]
  set low [[$tech findLayer [lindex $layers 0]] getRoutingLevel]
  set top [[$tech findLayer [lindex $layers 1]] getRoutingLevel]
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "met5"} {
            incr supply_pins
          }
        }
      }
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend problems "$name has no pin"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < $low || $level > $top} {
          lappend problems "$name is on [[$box getTechLayer] getName]"
        }
        lassign [box_of $box] lx ly ux uy
        set side [expr {$lx <= $die_x0 + 0.01 ? "west" : $ux >= $die_x1 - 0.01 ? "east" : $ly <= $die_y0 + 0.01 ? "south" : $uy >= $die_y1 - 0.01 ? "north" : "inside"}]
        set wanted [expr {[string match $west_pins $name] ? "west" : [string match $east_pins $name] ? "east" : "south"}]
        if {$side ne $wanted} {
          lappend problems "$name is on the $side edge, not the $wanted"
        }
      }
    }
  }
  verdict "pin sides and layers" $problems
  verdict "supply pins on met5" [expr {$supply_pins ? {} : [list "no met5 supply pin"]}]

  # routing layers
  set problems {}
  if {$layers ne {met1 met4}} {
    lappend problems "signal layers are set to $signal_layers"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top} {
        lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  verdict "signal routing layers" $problems

  # scan chains
  set problems {}
  set in_chain [dict create]
  set lengths [dict create]
  dict for {clock chains} $scan_chains {
    foreach chain $chains {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL"} {
        lappend problems "no port scan_in\[$chain\]"
        continue
      }
      set loads [through_buffers [$port getNet]]
      set length 0
      set last ""
      while 1 {
        set next {}
        set out ""
        foreach load $loads {
          lassign $load pin inverted
          if {[string match *BTerm* $pin] && [$pin getName] eq "scan_out\[$chain\]"} {
            set out $load
          } elseif {[string match *ITerm* $pin] && [[$pin getMTerm] getName] eq "SCD"} {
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
          lappend problems "chain $chain breaks after [expr {$last eq "" ? "scan_in" : $last}] ([llength $next] scan loads)"
          break
        }
        lassign [lindex $next 0] pin inverted
        if {$inverted} {
          lappend problems "chain $chain reaches [[$pin getInst] getName] inverted"
        }
        set inst [$pin getInst]
        set last [$inst getName]
        if {[dict exists $in_chain $last]} {
          lappend problems "$last is in chains [dict get $in_chain $last] and $chain"
          break
        }
        dict set in_chain $last $chain
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source ne $clock} {
          lappend problems "$last in chain $chain is clocked from $source, not $clock"
        }
        incr length
        set loads [through_buffers [[$inst findITerm Q] getNet]]
      }
      if {$last ne "" && [regexp $sync_first_stage $last]} {
        lappend problems "chain $chain ends on the synchronizer first stage $last"
      }
      dict lappend lengths $clock $length
      puts "chain $chain $clock $length flops"
    }
  }
  dict for {clock values} $lengths {
    set mean [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
    set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) / $mean : 1.0}]
    if {$spread > $chain_length_spread} {
      lappend problems [format "%s chains spread by %.0f %% in length" $clock [expr {100 * $spread}]]
    }
  }
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $in_chain [$inst getName]]} {
      lappend problems "[$inst getName] is in no chain"
    }
  }
  verdict "scan chains" $problems
}

if {[catch run_checks message]} {
  puts "FAIL fpcheck could not run: $message"
  incr failed
}
puts "fpcheck: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
