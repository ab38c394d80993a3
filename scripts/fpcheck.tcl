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
    if {$master eq $bank_master && [string match $bank_instances $name]} {
      regexp {(\d+)} $name -> bank
      set north [expr {$ly > ($y0 + $y1) / 2}]
      if {$bank % 2 == 0 && ($orient ne "MX" || !$north)} {
        lappend problems "bank $bank is $orient in the [expr {$north ? "north" : "south"}], not MX in the north"
      }
      if {$bank % 2 == 1 && ($orient ne "R0" || $north)} {
        lappend problems "bank $bank is $orient in the [expr {$north ? "north" : "south"}], not R0 in the south"
      }
      dict set banks $bank $lx
    } elseif {$master eq $turn_master && [string match $turn_instance $name]} {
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
  spare_checks
}

proc distance {x0 y0 x1 y1} {
  expr {hypot($x1 - $x0, $y1 - $y0)}
}

# spare modules: kinds, flops by clock, reach of every placed cell, modules in each control unit and along the band
proc spare_checks {} {
  foreach name {spare_gates spare_flop spare_diode spare_tie spare_units spare_reach tap_master} {
    upvar 1 $name $name
  }
  set block [ord::get_db_block]
  set problems {}
  set modules [dict create]
  set registers {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(spare\d+)_} [$inst getName] -> module]} {
      dict lappend modules $module [list $inst $x $y]
      continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $tap_master ||
        [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    lappend cells [list $x $y [$inst getName]]
    if {[$master findMTerm SCD] ne "NULL"} {
      lappend registers [list [lindex [split [$inst getName] .] 0] $x $y]
    }
  }
  if {![dict size $modules]} {
    verdict "spare modules" [list "no spare module in the layout"]
    return
  }

  # kinds and connections
  set expected [lsort [concat $spare_gates [list $spare_tie $spare_diode]]]
  set flops [dict create]
  set centres {}
  dict for {module members} $modules {
    set kinds {}
    set tie ""
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign $member inst x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set kind [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
      # repair may size the flop, which is not held
      if {[regsub {_\d+$} $kind {}] eq [regsub {_\d+$} $spare_flop {}]} {
        dict lappend flops [clock_source [[$inst findITerm CLK] getNet]] [$inst getName]
        continue
      }
      lappend kinds $kind
      if {$kind eq $spare_tie} {
        set tie [[$inst findITerm LO] getNet]
      }
    }
    lappend centres [list $module [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    if {[lsort $kinds] ne $expected} {
      lappend problems "$module holds [lsort $kinds]"
      continue
    }
    foreach member $members {
      set inst [lindex $member 0]
      set kind [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
      if {[regsub {_\d+$} $kind {}] eq [regsub {_\d+$} $spare_flop {}]} {
        set kind $spare_flop
      }
      if {$kind in [list $spare_tie $spare_diode]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq $spare_flop && $pin ni {D}} continue
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
          lappend problems "[$inst getName]/$pin is not on the module's tie cell"
        }
        if {$kind ne $spare_flop && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [llength [[$iterm getNet] getITerms]] > 1} {
          lappend problems "[$inst getName]/$pin drives a load"
        }
      }
    }
  }
  set wanted [dict create]
  foreach {unit clock count} $spare_units {
    dict incr wanted $clock $count
  }
  dict for {clock count} $wanted {
    set found [expr {[dict exists $flops $clock] ? [llength [dict get $flops $clock]] : 0}]
    puts "spare flops on $clock: $found"
    if {$found != $count} {
      lappend problems "$found spare flops on $clock, not $count"
    }
  }
  foreach clock [dict keys $flops] {
    if {![dict exists $wanted $clock]} {
      lappend problems "spare flops on '$clock': [dict get $flops $clock]"
    }
  }
  puts "spare modules: [dict size $modules]"

  # every placed cell within reach of a module
  set far {}
  set farthest 0.0
  foreach cell $cells {
    lassign $cell x y name
    set nearest inf
    foreach centre $centres {
      set nearest [expr {min($nearest, [distance $x $y {*}[lrange $centre 1 2]])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $spare_reach} {
      lappend far [format "%s at (%.0f, %.0f) is %.0f um from the nearest" $name $x $y $nearest]
    }
  }
  puts [format "farthest placed cell from a spare module: %.1f um" $farthest]
  if {[llength $far]} {
    lappend problems "[llength $far] placed cells lie over $spare_reach um from every spare module"
    lappend problems {*}[lrange $far 0 4]
  }

  # modules of each control unit: those whose nearest register is the unit's
  set units [dict create]
  foreach {unit clock count} $spare_units {
    dict set units $unit 0
  }
  foreach centre $centres {
    lassign $centre module x y
    set nearest ""
    set nearest_distance inf
    foreach register $registers {
      set d [distance $x $y {*}[lrange $register 1 2]]
      if {$d < $nearest_distance} {
        set nearest [lindex $register 0]
        set nearest_distance $d
      }
    }
    if {[dict exists $units $nearest]} {
      dict incr units $nearest
    }
  }
  dict for {unit count} $units {
    puts "spare modules in $unit: $count"
    if {$count < 2} {
      lappend problems "$unit holds $count spare modules"
    }
  }

  # the band between the bank rows: modules with buffers at most the pitch apart, and no farther from either end
  lassign [box_of [$block getCoreArea]] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set south $y0
  set north $y1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] lx ly ux uy
    if {$lx < $x0 + ($x1 - $x0) / 4} continue
    if {$uy < $middle} {
      set south [expr {max($south, $uy)}]
    } elseif {$ly > $middle} {
      set north [expr {min($north, $ly)}]
    }
  }
  set band [expr {($south + $north) / 2}]

  # a macro across the band line in the west quarter is bypassed, so the band starts at its east edge
  set start $x0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] lx ly ux uy
    if {$ly < $band && $uy > $band && $lx < $x0 + ($x1 - $x0) / 4} {
      set start [expr {max($start, $ux)}]
    }
  }
  set xs {}
  foreach centre $centres {
    lassign $centre module x y
    if {abs($y - $band) <= 50.0 && $x >= $start} {
      lappend xs $x
    }
  }
  set previous $start
  set widest 0.0
  foreach x [concat [lsort -real $xs] [list $x1]] {
    set widest [expr {max($widest, $x - $previous)}]
    set previous $x
  }
  puts [format "spare modules along the band at y %.1f um from x %.1f um: %d, widest gap %.1f um" $band $start \
    [llength $xs] $widest]
  if {$widest > 400.0} {
    lappend problems [format "modules along the band are up to %.1f um apart, over 400 um" $widest]
  }
  verdict "spare modules" $problems
}

if {[catch run_checks message]} {
  puts "FAIL fpcheck could not run: $message"
  incr failed
}
puts "fpcheck: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
