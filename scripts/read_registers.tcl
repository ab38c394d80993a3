set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc bare {name} {
  string map {\\ {}} $name
}

# flops whose D pin a read data bit reaches through buffers, inverters and delay cells
set repeater {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$}
proc read_register {macro} {
  global repeater
  set flops {}
  set others 0
  set bits 0
  set levels 0
  foreach bit [$macro getITerms] {
    if {![string match dout1* [[$bit getMTerm] getName]] || [$bit getNet] eq "NULL"} continue
    set found 0
    set todo [list [list [$bit getNet] 0]]
    while {[llength $todo]} {
      lassign [lindex $todo end] net depth
      set todo [lrange $todo 0 end-1]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        if {[regexp $repeater [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend todo [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        } elseif {[[$load getMTerm] getName] eq "D" && [$master findMTerm CLK] ne "NULL"} {
          lappend flops [list $inst $bit]
          set levels [expr {max($levels, $depth)}]
          incr found
        } else {
          incr others
        }
      }
    }
    if {$found} {
      incr bits
    }
  }
  list $flops $bits $levels $others
}

# launch arrival of a macro's read clock: the latest edge at clk1 that comes before the read data
proc read_clock_arrival {macro data_arrival} {
  set pin [get_pins "[bare [$macro getName]]/clk1"]
  set launch ""
  foreach edge {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $edge]
    if {[string is double -strict $arrival] && $arrival <= $data_arrival && ($launch eq "" || $arrival > $launch)} {
      set launch $arrival
    }
  }
  if {$launch eq ""} {
    error "no clock arrival at [get_full_name $pin] before its read data"
  }
  return $launch
}

proc read_registers {} {
  global block
  if {$::env(SPEF) eq "" || ![file exists $::env(SPEF)]} {
    error "no parasitics '$::env(SPEF)'"
  }
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]

  set macros {}
  foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "no sky130_sram_* macro in $::env(IN)"
  }
  set macros [lsort -command {apply {{a b} {string compare [bare [$a getName]] [bare [$b getName]]}}} $macros]

  set rows [list [format "%-34s %4s %5s %4s %7s %7s %11s  %-34s %8s %7s %7s %7s" macro bits flops reps "mean um" "far um" \
    "centre um" "worst path to the register" "clk-out" "after" delay slack]]
  set turn ""
  foreach macro $macros {
    set name [bare [$macro getName]]
    lassign [read_register $macro] flops bits levels others
    if {[string match u_corner_turn.* $name]} {
      set turn $macro
      set turn_flops $flops
    }
    if {![llength $flops]} {
      error "no read data register behind $name"
    }

    # distance from each flop to the pin of its own read data bit
    set distances {}
    set ends {}
    set xs {}
    set ys {}
    foreach entry $flops {
      lassign $entry flop bit
      set place [centre [$flop getBBox]]
      lappend distances [manhattan [centre [$bit getBBox]] $place]
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
      lappend ends [get_pins "[bare [$flop getName]]/D"]
    }
    set register [format "%.0f, %.0f" [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    set farthest [tcl::mathfunc::max {*}$distances]

    # worst setup path from the read data pins to those flops
    set path [lindex [find_timing_paths -path_delay max -through [get_pins "$name/dout1*"] -to $ends \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      error "no timed path from $name/dout1 to its read register"
    }
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set output_arrival [get_property [lindex $points 0] arrival]
    set arrival [get_property $path arrival]
    set launch [read_clock_arrival $macro $output_arrival]
    set label "[lindex [split [get_full_name $start] /] end] > [regsub {^.*\.} [get_full_name [get_property $path endpoint]] {}]"
    lappend rows [format "%-34s %4d %5d %4d %7.0f %7.0f %11s  %-34s %8.3f %7.3f %7.3f %7.3f" $name $bits [llength $flops] \
      $levels $mean $farthest $register $label [expr {$output_arrival - $launch}] [expr {$arrival - $output_arrival}] \
      [expr {$arrival - $launch}] [get_property $path slack]]
    if {$others} {
      lappend rows "  $others other loads on the read data nets of $name"
    }
  }
  lappend rows "bits: read data bits with a register; reps: most buffers and inverters before a register; distances are" \
    "Manhattan, from each flop's centre to the centre of its own dout1 pin, and centre is the flops' centroid; delay is" \
    "the data arrival at D less the launching edge's arrival at clk1 (ns), split into the macro's clock-to-output and" \
    "the wires and cells after it"
  if {$turn eq ""} {
    error "no corner-turn macro (u_corner_turn.*) among the SRAMs"
  }

  # the corner turn's neighbours against its macro and read port
  set port {}
  foreach bit [$turn getITerms] {
    if {[string match dout1* [[$bit getMTerm] getName]]} {
      lappend port [centre [$bit getBBox]]
    }
  }
  set port_centre [list [expr {[tcl::mathop::+ {*}[lmap point $port { lindex $point 0 }]] / [llength $port]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $port { lindex $point 1 }]] / [llength $port]}]]
  set box [$turn getBBox]
  set groups [dict create "corner-turn read register" {} "corner-turn staging" {} "sample register file" {} "selects" {} \
    "issue sequencer" {}]
  set staging {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [bare [$inst getName]]
    if {[string match u_corner_turn.u_sram.rd_data* $name]} {
      dict lappend groups "corner-turn read register" [centre [$inst getBBox]]
    } elseif {[string match u_corner_turn.g_stage* $name]} {
      dict lappend groups "corner-turn staging" [centre [$inst getBBox]]
      if {[[$inst getMaster] findMTerm D] ne "NULL"} {
        lappend staging [get_pins "$name/D"]
      }
    } elseif {[regexp {^u_sample_regfile\.(dist|vict)_sample\[} $name]} {
      dict lappend groups "selects" [centre [$inst getBBox]]
    } elseif {[string match u_sample_regfile.* $name]} {
      dict lappend groups "sample register file" [centre [$inst getBBox]]
    } elseif {[string match u_issue_sequencer.* $name]} {
      dict lappend groups "issue sequencer" [centre [$inst getBBox]]
    }
  }
  lappend rows "" [format "corner-turn SRAM %s: x %.1f to %.1f um, y %.1f to %.1f um, read port centre %.0f, %.0f um" \
    [bare [$turn getName]] [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] \
    {*}$port_centre]
  lappend rows [format "%-26s %6s %-20s %-20s %-14s %s" group cells "x span (um)" "y span (um)" "centroid (um)" \
    "to read port (um)"]
  dict for {group points} $groups {
    if {![llength $points]} {
      error "no cells of the $group"
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend rows [format "%-26s %6d %-20s %-20s %-14s %.0f" $group [llength $points] \
      [format "%.1f to %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
      [format "%.1f to %.1f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] \
      [format "%.0f, %.0f" {*}$centroid] [manhattan $centroid $port_centre]]
  }
  lappend rows "spans and centroids are of cell centres; the distance is Manhattan, centroid to the read port's centre"

  # the corner turn's read register into its staging
  set starts [lmap entry $turn_flops { get_pins "[bare [[lindex $entry 0] getName]]/CLK" }]
  set path [lindex [find_timing_paths -path_delay max -from $starts -to $staging -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path from the corner turn's read register to its staging"
  }
  set points [get_property $path points]
  set longest 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [get_property [lindex $points [expr {$index - 1}]] pin]
    set to [get_property [lindex $points $index] pin]
    if {[get_full_name [get_cells -of_objects $from]] ne [get_full_name [get_cells -of_objects $to]]} {
      set a [centre [[sta::sta_to_db_pin $from] getBBox]]
      set b [centre [[sta::sta_to_db_pin $to] getBBox]]
      set longest [expr {max($longest, [manhattan $a $b])}]
    }
  }
  lappend rows [format "read register to staging, worst setup: slack %.3f ns, %s to %s, longest wire %.0f um" \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $longest]
  return $rows
}

if {[catch read_registers rows]} {
  puts "FAIL read-registers could not run: $rows"
  exit 1
}
set lines [concat [list "read registers on $::env(IN), slow corner, [file tail $::env(SPEF)]"] $rows]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit 0
