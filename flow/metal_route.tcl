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

set all_markers $reports/metal_route_markers.rpt
detailed_route -output_drc $all_markers -droute_end_iter 64 -verbose 1

# markers of the change
# the held wiring overlaps the blockages of its own ruled nets, and the base came closer than the rule in places, so a
# marker between held wiring and a blockage alone is the base's and is not counted
set routed_names [dict create]
foreach net $nets {
  dict set routed_names [$net getName] 1
}
set channel [open $all_markers]
set text [read $channel]
close $channel
set markers $reports/metal_route_drc.rpt
set channel [open $markers w]
set held_markers 0
foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  set sources [regexp -inline -line {^\s*srcs:.*$} $marker]
  set ours 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    if {[dict exists $routed_names [string range $source 4 end]]} {
      set ours 1
    }
  }
  if {!$ours && [string match "*obstruction*" $sources]} {
    incr held_markers
    continue
  }
  puts -nonewline $channel "violation type:$marker"
}
close $channel
puts "metal route: $held_markers markers between held wiring and the blockages of ruled nets, left as they are"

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
