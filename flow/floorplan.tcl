source [file join [file dirname [info script]] open.tcl]

# core size
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {max($cell_area * $cell_growth, $planned_cell_area)}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / (2.0 * $tap_distance * $dbu)}]
set core_area [expr {($macro_area * (1.0 - $tap_share) + $cell_area) / ($target_utilization - $tap_share)}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
puts "core $core_width x $core_height um, macros $macro_area um2, cells with growth $cell_area um2"

set x0 [expr {$site_width * ceil($core_margin / $site_width)}]
set y0 [expr {$row_height * ceil($core_margin / $row_height)}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] -core_area [list $x0 $y0 $x1 $y1]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# macros
# top edges sit just above a multiple of the SRAM grid, where SRAM columns have routed clean
proc grid_top {top direction} {
  global sram_grid sram_top_offset
  set steps [expr {($top - $sram_top_offset) / $sram_grid}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$steps * $sram_grid + $sram_top_offset}]
}
proc on_sites {x} {
  global x0 site_width
  return [expr {$x0 + $site_width * round(($x - $x0) / $site_width)}]
}

set bank_width [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster $bank_master] getHeight]) / $dbu}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set banks [lmap inst $macros { expr {[string match $bank_instances [$inst getName]] ? $inst : [continue]} }]
set lanes [expr {[llength $banks] / 2}]
set lane_pitch [expr {$bank_width + $bank_channel}]
set columns_east [expr {$x1 - $east_region - $bank_channel}]
set west_region_end [expr {$columns_east - $lanes * $lane_pitch}]

foreach inst $banks {
  regexp {(\d+)} [$inst getName] -> bank
  set lane [expr {$bank / 2}]
  set x [on_sites [expr {$columns_east - ($lanes - $lane) * $lane_pitch + $bank_channel}]]
  if {$bank % 2 == 0} {
    set y [expr {[grid_top [expr {$y1 - $write_bus_channel}] down] - $bank_height}]
    set orient MX
  } else {
    set y [expr {[grid_top [expr {$y0 + $write_bus_channel + $bank_height}] up] - $bank_height}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts "bank $bank lane $lane at $x $y $orient"
}

foreach inst $macros {
  if {![string match $turn_instance [$inst getName]]} continue
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [on_sites [expr {$x0 + $turn_west_gap}]]
  set y [expr {[grid_top [expr {($y0 + $y1 + $height) / 2}] up] - $height}]
  if {$x + $width + $turn_east_room > $west_region_end} {
    error "the corner-turn SRAM leaves [expr {$west_region_end - $x - $width}] um to the first lane column"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts "corner turn at $x $y R0"
}

# keep-outs
# a gap too narrow for tapped rows is blocked; the channels between neighbouring SRAMs get soft blockages
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}
proc block_gap {lx ly ux uy soft} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  puts "[expr {$soft ? "soft" : "hard"}] blockage [format {%.2f %.2f %.2f %.2f} $lx $ly $ux $uy]"
}
foreach box $boxes {
  lassign $box lx ly ux uy
  if {$lx - $x0 > 0 && $lx - $x0 < $min_tapped_gap} { block_gap $x0 $ly $lx $uy 0 }
  if {$x1 - $ux > 0 && $x1 - $ux < $min_tapped_gap} { block_gap $ux $ly $x1 $uy 0 }
  if {$ly - $y0 > 0 && $ly - $y0 < $min_tapped_gap} { block_gap $lx $y0 $ux $ly 0 }
  if {$y1 - $uy > 0 && $y1 - $uy < $min_tapped_gap} { block_gap $lx $uy $ux $y1 0 }
  foreach other $boxes {
    lassign $other olx oly oux ouy
    set gap [expr {$olx - $ux}]
    if {$gap > 0 && $oly < $uy && $ouy > $ly && $gap <= 2 * $bank_channel} {
      block_gap $ux [expr {max($ly, $oly)}] $olx [expr {min($uy, $ouy)}] [expr {$gap >= $min_tapped_gap}]
    }
    set gap [expr {$oly - $uy}]
    if {$gap > 0 && $olx < $ux && $oux > $lx && $gap <= 2 * $bank_channel} {
      block_gap [expr {max($lx, $olx)}] $uy [expr {min($ux, $oux)}] $oly [expr {$gap >= $min_tapped_gap}]
    }
  }
}

# pins
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match $west_pins $name]} {
    lappend west $name
  } elseif {[string match $east_pins $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}
if {![info exists ::env(PIN_DEF)] || $::env(PIN_DEF) eq ""} {
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  set_io_pin_constraint -pin_names $south -region bottom:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  # each grade takes the pin shapes of the DEF that it is given, release 1.1's pins, so that every release drops into
  # the same place on the chip
  set tech [[ord::get_db] getTech]
  set channel [open $::env(PIN_DEF)]
  set text [read $channel]
  close $channel
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section

  # a die of another size keeps each pin on its edge and in its order, at the same fraction of the edge, on the
  # nearest track of its layer
  regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> pin_die_width pin_die_height
  set die [$block getDieArea]
  set die_width [$die xMax]
  set die_height [$die yMax]
  proc on_track {value layer direction} {
    global block
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$direction eq "x"} {
      set origin [lindex [$grid getGridPatternX 0] 0]
      set step [lindex [$grid getGridPatternX 0] 2]
    } else {
      set origin [lindex [$grid getGridPatternY 0] 0]
      set step [lindex [$grid getGridPatternY 0] 2]
    }
    return [expr {$origin + $step * round(double($value - $origin) / $step)}]
  }
  proc pin_spread {layer x y} {
    global pin_die_width pin_die_height die_width die_height
    set edge_distance 1000
    if {$y < $edge_distance} {
      set x [on_track [expr {$x * double($die_width) / $pin_die_width}] $layer x]
    } else {
      if {$x > $pin_die_width - $edge_distance} {
        set x [expr {$die_width - ($pin_die_width - $x)}]
      }
      set y [on_track [expr {$y * double($die_height) / $pin_die_height}] $layer y]
    }
    return [list $x $y]
  }
  set placed 0
  foreach entry [regexp -all -inline {\- \S+ \+ NET [^;]*;} $section] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
        $entry -> name layer lx ly ux uy x y]} {
      error "pin entry not read from $::env(PIN_DEF): $entry"
    }
    if {$pins_scaled} {
      lassign [pin_spread $layer $x $y] x y
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(PIN_DEF) is not a port of the design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  if {$placed != [llength [concat $west $east $south]]} {
    error "$placed pins read from $::env(PIN_DEF) for [llength [concat $west $east $south]] ports"
  }
  puts "$placed pins placed as in $::env(PIN_DEF)"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# SRAM pins whose Liberty slew limit no cell meets, for the sign-off configuration
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $bank_master $turn_master]} continue
  foreach bus {addr0 addr1 wmask0} {
    lappend names "\"[string map {\\ {}} [$inst getName]]/$bus\""
  }
}
set pins [open $::env(REPORTS)/macro_pins.toml w]
puts $pins {[[timing.macro_pin]]}
puts $pins "name = \[\n  [join [lsort $names] ",\n  "],\n\]"
puts $pins {reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no sky130hd cell meets at the slow corner; the setup tables are flat in slew, so these pins are held to the SDC limit"}
close $pins

write_db $::env(OUT).odb
