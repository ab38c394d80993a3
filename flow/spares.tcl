set untimed 1
source [file join [file dirname [info script]] open.tcl]

proc master {kind} {
  set found [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
  if {$found eq "NULL"} {
    error "no cell sky130_fd_sc_hd__$kind"
  }
  return $found
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_of {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc distance {x0 y0 x1 y1} {
  expr {hypot($x1 - $x0, $y1 - $y0)}
}

# registers by unit and clock, with their reset nets
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set name [$inst getName]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : ""}]
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  set reset [$inst findITerm RESET_B]
  set reset [expr {$reset ne "NULL" && [$reset getNet] ne "NULL" ? [$reset getNet] : ""}]
  set box [$inst getBBox]
  lappend flops [list $unit $clock [microns [$box xCenter]] [microns [$box yCenter]] $reset]
}

set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_of [$inst getBBox]]
  }
}

# modules: x, y, place, clock, reset net
set modules {}

# control units
# each unit's registers of one clock are split into as many clusters as it gets flops, and a module stands on the
# register nearest each cluster's centre, so it lies inside the unit's placed region; its flop takes the reset net of
# the nearest register that has one
foreach {unit clock count} $spare_units {
  set points {}
  foreach flop $flops {
    lassign $flop flop_unit flop_clock x y reset
    if {$flop_unit eq $unit && $flop_clock eq $clock} {
      lappend points [list $x $y $reset]
    }
  }
  if {[llength $points] < $count} {
    error "$unit has [llength $points] registers on $clock, fewer than its $count spare flops"
  }
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set index 0} {$index < $count} {incr index} {
        set d [distance $x $y {*}[lindex $centres $index]]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] sx sy n
      if {$n} {
        lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  foreach centre $centres {
    set nearest ""
    set nearest_distance inf
    set resets ""
    set resets_distance inf
    foreach point $points {
      lassign $point x y reset
      set d [distance $x $y {*}$centre]
      if {$d < $nearest_distance} {
        set nearest $point
        set nearest_distance $d
      }
      if {$reset ne "" && $d < $resets_distance} {
        set resets $reset
        set resets_distance $d
      }
    }
    if {$resets eq ""} {
      error "$unit has no register with a reset on $clock"
    }
    lassign $nearest x y
    lappend modules [list $x $y $unit $clock $resets]
  }
}

# transport band
# a wire that crosses the core west to east finds a module at every pitch; a point on a macro moves to its east side
set south_top $core_y0
set north_bottom $core_y1
set middle [expr {($core_y0 + $core_y1) / 2}]
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$x0 > $core_x0 + ($core_x1 - $core_x0) / 4} {
    if {$y1 < $middle} {
      set south_top [expr {max($south_top, $y1)}]
    } elseif {$y0 > $middle} {
      set north_bottom [expr {min($north_bottom, $y0)}]
    }
  }
}
set band_y [expr {($south_top + $north_bottom) / 2}]
set band_count [expr {int(ceil(($core_x1 - $core_x0) / $spare_band_pitch))}]
set band_pitch [expr {($core_x1 - $core_x0) / $band_count}]
for {set index 0} {$index < $band_count} {incr index} {
  set x [expr {$core_x0 + ($index + 0.5) * $band_pitch}]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $macro_halo && $x < $x1 + $macro_halo && $band_y > $y0 && $band_y < $y1} {
      set x [expr {$x1 + $spare_macro_gap}]
    }
  }
  lappend modules [list $x $band_y band "" ""]
}

# the rest of the core
# repair and the tree put buffers anywhere in the free core after this stage, so every small bin of the core outside the
# macros must be in reach; the bin whose circle of reach holds the most bins still out of reach gets the next module
set reach [expr {$spare_reach - $spare_reach_margin}]
proc bin_centre {bin} {
  lassign $bin i j
  list [expr {$::core_x0 + ($i + 0.5) * $::spare_bin}] [expr {$::core_y0 + ($j + 0.5) * $::spare_bin}]
}
set open [dict create]
for {set i 0} {$i < int(($core_x1 - $core_x0) / $spare_bin)} {incr i} {
  for {set j 0} {$j < int(($core_y1 - $core_y0) / $spare_bin)} {incr j} {
    lassign [bin_centre [list $i $j]] x y
    set free 1
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    foreach module $modules {
      if {[distance $x $y {*}[lrange $module 0 1]] <= $reach} {
        set free 0
        break
      }
    }
    if {$free} {
      dict set open [list $i $j] 1
    }
  }
}
set span [expr {int(ceil($reach / $spare_bin))}]
while {[dict size $open]} {
  set best ""
  set best_count 0
  dict for {candidate count} $open {
    lassign $candidate ci cj
    set covered 0
    for {set i [expr {$ci - $span}]} {$i <= $ci + $span} {incr i} {
      for {set j [expr {$cj - $span}]} {$j <= $cj + $span} {incr j} {
        if {[dict exists $open [list $i $j]] &&
            [distance {*}[bin_centre $candidate] {*}[bin_centre [list $i $j]]] <= $reach} {
          incr covered [dict get $open [list $i $j]]
        }
      }
    }
    if {$covered > $best_count} {
      set best $candidate
      set best_count $covered
    }
  }
  set point [bin_centre $best]
  lappend modules [list {*}$point core "" ""]
  dict for {bin count} $open {
    if {[distance {*}[bin_centre $bin] {*}$point] <= $reach} {
      dict unset open $bin
    }
  }
}

# the cells of each module, side by side from its point
# gate inputs go to the module's tie cell and outputs stay open; the flop takes its clock at the root, so the tree builder
# puts it on an ungated leaf, and its data pin is tied
set tie_master [master $spare_tie]
set enable [[$block findBTerm $scan_enable_port] getNet]
set report [open $::env(REPORTS)/spares.txt w]
set index 0
foreach module $modules {
  lassign $module x y place clock reset
  set prefix [format "spare%02d" $index]
  set kinds $spare_gates
  if {$clock ne ""} {
    lappend kinds $spare_flop
  }
  lappend kinds $spare_diode
  set cursor [expr {round($x * $dbu)}]
  set row [expr {round($y * $dbu)}]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm LO] connect $low
  set placed [list $tie]

  set counts [dict create]
  foreach kind $kinds {
    set short [lindex [split $kind _] 0]
    if {$kind eq $spare_flop} {
      set name ${prefix}_flop
    } elseif {$kind eq $spare_diode} {
      set name ${prefix}_diode
    } else {
      dict incr counts $short
      set name ${prefix}_${short}_[dict get $counts $short]
    }
    set cell [odb::dbInst_create $block [master $kind] $name]
    if {$kind eq $spare_flop} {
      [$cell findITerm CLK] connect [[$block findBTerm $clock] getNet]
      [$cell findITerm D] connect $low
      [$cell findITerm SCE] connect $enable
      [$cell findITerm RESET_B] connect $reset
      set q [odb::dbNet_create $block ${name}_q]
      [$cell findITerm Q] connect $q
      [$cell findITerm SCD] connect $q
    } elseif {$kind ne $spare_diode} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    lappend placed $cell
  }
  foreach cell $placed {
    $cell setLocation $cursor $row
    $cell setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$cell getMaster] getWidth]}]
    if {[$cell getName] ne "${prefix}_flop"} {
      $cell setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts $report [format "%s %-7s %-8s %8.1f %8.1f %2d" $prefix $place [expr {$clock eq "" ? "-" : $clock}] $x $y [llength $placed]]
  incr index
}
close $report
global_connect
puts "spare modules: $index, band at y [format %.1f $band_y] um, pitch [format %.1f $band_pitch] um"

write_db $::env(OUT).odb
