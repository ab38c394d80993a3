set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [file rootname $::env(OUT)]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : [file dirname $out]}]
file mkdir $reports

# nets to route
# every unchanged net comes as special wiring, which the routers leave alone, so the regular nets are the change
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] is routed already"
    }
    lappend nets $net
  }
}
if {![llength $nets]} {
  error "no net to route in $::env(IN)"
}
puts "metal route: [llength $nets] nets, [llength [$block getInsts]] cells"

proc special_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layer [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return $shapes
}
set held [special_shapes]
set cells [llength [$block getInsts]]

# the grid and upper routing on met4 and met5 stay as they are
set top_layer met3
set_routing_layers -signal met1-$top_layer -clock met1-$top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

global_route -congestion_report_file $reports/metal_route_congestion.rpt -verbose

set markers $reports/metal_route_drc.rpt
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1

# antennas of the routed nets, one report
set antennas 0
set report [open $reports/metal_route_antennas.txt w]
foreach net $nets {
  set count [check_antennas -net [$net getName] -report_file $reports/metal_route_antennas.net]
  incr antennas $count
  set channel [open $reports/metal_route_antennas.net]
  puts -nonewline $report [read $channel]
  close $channel
  if {$count} {
    puts "antenna violations on [$net getName]: $count"
  }
}
close $report
file delete $reports/metal_route_antennas.net

# results
set problems {}
set channel [open $markers]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations} {
  lappend problems "the router left $violations violations, listed in $markers"
}
if {[llength [$block getInsts]] != $cells} {
  lappend problems "the router changed the cell count from $cells to [llength [$block getInsts]]"
}
if {[special_shapes] ne $held} {
  lappend problems "the router changed the special wiring of unchanged nets"
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set total [dict create]
foreach net $nets {
  set lengths [dict create]
  set upper [dict create]
  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        incr vias
        set via [$shape getTechVia]
        if {$via ne "NULL" && [[$via getTopLayer] getRoutingLevel] > $top_level} {
          dict set upper [$via getName] 1
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        dict set upper $layer 1
      }
      set width [$shape getDX]
      set height [$shape getDY]
      dict incr lengths $layer [expr {max($width, $height) - min($width, $height)}]
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend problems "[$net getName] is not routed"
  }
  if {[dict size $upper]} {
    lappend problems "[$net getName] is routed above $top_layer: [join [dict keys $upper] {, }]"
  }
  set text [lmap {layer length} $lengths { format "%s %.1f um" $layer [expr {double($length) / $dbu}] }]
  if {![llength $text]} {
    set text none
  }
  puts [format "net %s: %d pins, %d vias, wire %s" [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    $vias [join $text {, }]]
  dict for {layer length} $lengths {
    dict incr total $layer $length
  }
}
puts "metal route wire by layer: [join [lmap {layer length} $total { format "%s %.1f um" $layer [expr {double($length) / $dbu}] }] {, }]"
puts "metal route antenna violations: $antennas"

if {[llength $problems]} {
  error [join $problems "\n"]
}
write_def $out.def
