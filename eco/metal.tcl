set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]

# every cell stays where it is; the change only rewires free spare cells, and the nets that it touches are routed
# afterwards in a session of their own
set cells_before [llength [$block getInsts]]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc kind {inst} {
  string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]
}

# a register by its RTL name, which synthesis keeps with a suffix of its flop type; the database escapes brackets
proc plain {name} {
  string map {\\ {}} $name
}
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# wiring of a net on met4 or above, which a rerouted net would lose
set upper_layers {met4 met5}
proc upper_wired {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] in $::upper_layers} {
          return 1
        }
      }
    } elseif {[[$shape getTechLayer] getName] in $::upper_layers} {
      return 1
    }
  }
  return 0
}

# nets that carry a net's value through the repair trees' buffers and inverters, each with its inversion
proc repeater_tree {net} {
  set found [list [list $net 0]]
  set queue $found
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match spare* [$inst getName]]} continue
      set cell [kind $inst]
      if {[regexp {^(buf|clkbuf)_\d+$} $cell]} {
        set next [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[regexp {^(inv|clkinv)_\d+$} $cell]} {
        set next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        continue
      }
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# the tap of a value nearest a point: a net of its tree that has no upper wiring, with its inversion
proc tap {net point} {
  set best ""
  set best_distance inf
  foreach candidate [repeater_tree $net] {
    lassign $candidate tapped inverted
    if {[upper_wired $tapped]} continue
    set source [driver $tapped]
    if {$source eq ""} continue
    set d [distance [centre $source] $point]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "[$net getName] has no tap without wiring on $::upper_layers"
  }
  return $best
}

# free spares
# a spare gate is free while its output drives nothing; a spare flop while its data pin is on its module's tie cell
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare\d+_} [$inst getName]]} continue
  set cell [regsub {_\d+$} [kind $inst] {}]
  if {$cell in {conb diode}} continue
  if {$cell eq [regsub {_\d+$} $spare_flop {}]} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match *_tie_lo [$data getName]]} continue
  } else {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {$used} continue
  }
  # spares that an earlier route could not reach are passed over
  if {[info exists ::env(AVOID)] && [$inst getName] in $::env(AVOID)} continue
  dict lappend free $cell $inst
}

set used {}
proc nearest_free {cell point} {
  global free
  if {![dict exists $free $cell] || ![llength [dict get $free $cell]]} {
    error "no free spare $cell"
  }
  set best ""
  set best_distance inf
  foreach inst [dict get $free $cell] {
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}
proc take {cell point} {
  global free used
  set best [nearest_free $cell $point]
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $best]
  lappend used $best
  return $best
}

# rewiring, with every net whose pins change kept for routing
set changed [dict create]
proc mark {net} {
  if {$net ne "NULL" && $net ne ""} {
    $net setDoNotTouch 0
    dict set ::changed [$net getName] $net
  }
}
# a used spare is held again once it is wired
proc wire {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark $net
  $inst setDoNotTouch $held
}
proc output {inst pin} {
  set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
  wire $inst $pin $net
  return $net
}

proc mean {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# a new load far from its driver is fed by a spare buffer beside the driver, so that a weak driver of the base, or a
# single-strength spare, hangs no long wire; a buffer that lies no nearer the driver than half the way is no help
set fed [dict create]
proc feed {net point} {
  global fed
  set here [centre [driver $net]]
  if {[distance $here $point] <= $::spare_local} {
    return $net
  }
  if {[dict exists $fed [$net getName]]} {
    return [dict get $fed [$net getName]]
  }
  set buffer [nearest_free buf $here]
  if {2 * [distance [centre $buffer] $here] > [distance $here $point]} {
    return $net
  }
  take buf [centre $buffer]
  wire $buffer A $net
  set out [output $buffer X]
  dict set fed [$net getName] $out
  return $out
}

# one gate of a kind on the nets given, as near as possible to their drivers
proc gate {cell inputs} {
  set points {}
  foreach {pin net} $inputs {
    lappend points [centre [driver $net]]
  }
  set inst [take $cell [mean $points]]
  foreach {pin net} $inputs {
    wire $inst $pin [feed $net [centre $inst]]
  }
  return $inst
}
proc gate_output {inst} {
  foreach pin {Y X} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [output $inst $pin]
    }
  }
}

# the change F1: window restart flag in status bit 87
# next state: cleared by a clear command in the parser's beat register, set by the corner turn's registered restart
set flag_register u_ingress_parser.window_restarted
set restart [[[register u_corner_turn.write_restart] findITerm Q] getNet]
# the clear command: a valid configuration beat to register 1 with payload bit 1 set
set clear_terms {
  u_ingress_parser.beat_valid 1 u_ingress_parser.header[12] 1 u_ingress_parser.header[11] 0
  u_ingress_parser.header[10] 0 u_ingress_parser.header[9] 0 u_ingress_parser.header[8] 0
  u_ingress_parser.header[7] 1 u_ingress_parser.payload[1] 1
}
set term_points {}
foreach {name value} $clear_terms {
  lappend term_points [centre [register $name]]
}
set flop [take [regsub {_\d+$} $spare_flop {}] [mean [concat $term_points [list [centre [register u_corner_turn.write_restart]]]]]]
set flop_point [centre $flop]
# the flag leaves the single-strength flop through a buffer of its own module, taken before the clear's gates take
# the module's buffers: on the 82.5 MHz base of release 1.5 the flop drove the OR gate and the first buffer of the
# chain to the splice, 270 and 160 um away, and its output broke the slew limit by 0.30 ns
set flag [[$flop findITerm Q] getNet]
set flag_buffer [take buf $flop_point]
wire $flag_buffer A $flag
dict set fed [$flag getName] [output $flag_buffer X]

# the clear as an AND of its terms, built from NAND2, NOR2 and inverters
# an item is a net and whether it carries the term's complement; two items of one polarity join in a NAND2 (true
# terms) or a NOR2 (complements), and an inverter evens out the polarities where needed
set items {}
foreach {name value} $clear_terms {
  set register_net [[[register $name] findITerm Q] getNet]
  lassign [tap $register_net [centre [register $name]]] net inverted
  lappend items [list $net [expr {$inverted ^ !$value}]]
}
proc join_items {a b} {
  lassign $a net_a inverted_a
  lassign $b net_b inverted_b
  if {$inverted_a != $inverted_b} {
    set inst [gate inv [list A $net_b]]
    set net_b [gate_output $inst]
    set inverted_b $inverted_a
  }
  set inst [gate [expr {$inverted_a ? "nor2" : "nand2"}] [list A $net_a B $net_b]]
  list [gate_output $inst] [expr {!$inverted_a}]
}
while {[llength $items] > 1} {
  # join the nearest pair of one polarity, or the nearest pair
  set best ""
  set best_distance inf
  for {set i 0} {$i < [llength $items]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
      set a [lindex $items $i]
      set b [lindex $items $j]
      set d [distance [centre [driver [lindex $a 0]]] [centre [driver [lindex $b 0]]]]
      if {[lindex $a 1] != [lindex $b 1]} {
        set d [expr {$d + 10000}]
      }
      if {$d < $best_distance} {
        set best [list $i $j]
        set best_distance $d
      }
    }
  }
  lassign $best i j
  set joined [join_items [lindex $items $i] [lindex $items $j]]
  set items [lreplace [lreplace $items $j $j] $i $i]
  lappend items $joined
}
lassign [lindex $items 0] clear inverted
if {!$inverted} {
  set clear [gate_output [gate inv [list A $clear]]]
}
set clear_low $clear

# next state (flag or restart) and not clear, through the module's hold delay cell, since the spare flop sits on an
# ungated leaf that the tree may clock later than the parser's gated registers
lassign [tap $restart $flop_point] restart_tap inverted
if {$inverted} {
  set restart_tap [gate_output [gate inv [list A $restart_tap]]]
}
set flag [[$flop findITerm Q] getNet]
set next_low [gate_output [gate o21ai [list A1 $flag A2 $restart_tap B1 $clear_low]]]
set next [gate_output [gate inv [list A $next_low]]]
set delay [take dlygate4sd3 $flop_point]
wire $delay A $next
wire $flop D [gate_output $delay]

# status bit 87: the egress write word's bit, ORed with the flag where bit 107 marks a status word
# the bit is taken at the root of the tree that feeds the entries' data pins, and the spliced AOI21 and inverter drive
# that tree in its place
proc entry_roots {bit} {
  set roots [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp "^u_egress_buffer\\.g_entry\\\[\\d+\\\]\\.word\\\[$bit\\\]\\$" [plain [$inst getName]]]} continue
    set net [[$inst findITerm D] getNet]
    set inverted 0
    set path [list [list $net 0]]
    while {1} {
      set source [driver $net]
      set cell [kind $source]
      if {[regexp {^(buf|clkbuf)_\d+$} $cell]} {
        set net [[$source findITerm A] getNet]
      } elseif {[regexp {^(inv|clkinv)_\d+$} $cell]} {
        set net [[$source findITerm A] getNet]
        set inverted [expr {!$inverted}]
      } else {
        break
      }
      lappend path [list $net $inverted]
    }
    dict set roots [$inst getName] $path
  }
  if {[dict size $roots] != 16} {
    error "bit $bit has [dict size $roots] egress entries, not 16"
  }
  return $roots
}
set paths [entry_roots 87]
# the nets that every entry's tree passes through, from the root down to the first branch; the splice takes the one
# whose driver lies nearest a free AOI21, since the spare gates are single-strength and the root may be weak
set common {}
foreach step [lindex [dict values $paths] 0] {
  set shared 1
  dict for {entry path} $paths {
    if {[lsearch -exact -index 0 $path [lindex $step 0]] < 0} {
      set shared 0
    }
  }
  if {$shared} {
    lappend common $step
  }
}
if {![llength $common]} {
  error "the entries' bit 87 has no common root"
}
# a net with wiring on met4 or above can't be taken, since the change routes its nets again on the lower layers
set best ""
foreach step $common {
  if {[upper_wired [lindex $step 0]]} continue
  set here [centre [driver [lindex $step 0]]]
  set d [distance $here [centre [nearest_free a21oi $here]]]
  if {$best eq "" || $d < $best_distance} {
    set best $step
    set best_distance $d
  }
}
if {$best eq ""} {
  error "every common root of the entries' bit 87 has wiring on $upper_layers"
}
lassign $best root_net root_inverted
set root_gate [driver $root_net]
set splice_point [centre $root_gate]

set aoi [take a21oi $splice_point]
set old_bit [output $root_gate [output_pin $root_gate]]
if {$root_inverted} {
  set old_bit [gate_output [gate inv [list A $old_bit]]]
}
set old_bit [feed $old_bit [centre $aoi]]

# bit 107 at the tap nearest the splice with its own value
set status_taps {}
dict for {entry path} [entry_roots 107] {
  foreach step $path {
    lassign $step net inverted
    if {!$inverted && ![upper_wired $net]} {
      lappend status_taps $net
    }
  }
}
# a net with few loads is taken, since the whole net is routed again
set status ""
set status_cost inf
foreach net [lsort -unique $status_taps] {
  set cost [expr {[distance [centre [driver $net]] $splice_point] + 50.0 * [llength [$net getITerms]]}]
  if {$cost < $status_cost} {
    set status $net
    set status_cost $cost
  }
}

# long wires to the splice, broken by spare buffers no farther apart than an antenna allows
# the chain with fewest buffers is found by a breadth-first search over the free buffers
set hops {}
proc hop_chain {net point} {
  global free spare_hop hops
  set nodes [dict create start [centre [driver $net]]]
  foreach inst [dict get $free buf] {
    dict set nodes $inst [centre $inst]
  }
  set previous [dict create start ""]
  set frontier {start}
  set last ""
  while {[llength $frontier] && $last eq ""} {
    set next_frontier {}
    foreach node $frontier {
      set here [dict get $nodes $node]
      if {[distance $here $point] <= $spare_hop} {
        set last $node
        break
      }
      dict for {other place} $nodes {
        if {[dict exists $previous $other] || [distance $here $place] > $spare_hop} continue
        dict set previous $other $node
        lappend next_frontier $other
      }
    }
    set frontier $next_frontier
  }
  if {$last eq ""} {
    error [format "no chain of free spare buffers at most %.0f um apart reaches the splice" $spare_hop]
  }
  set chain {}
  for {set node $last} {$node ne "start"} {set node [dict get $previous $node]} {
    set chain [linsert $chain 0 $node]
  }
  set from $net
  foreach buffer $chain {
    take buf [centre $buffer]
    wire $buffer A $from
    set from [gate_output $buffer]
    lappend hops [format "%s (%.0f, %.0f)" [$buffer getName] {*}[centre $buffer]]
  }
  return $from
}
set aoi_point [centre $aoi]
wire $aoi A1 [hop_chain [feed $flag $aoi_point] $aoi_point]
# bit 107's tap lies by the entries in the east, as far from the splice as the flag can be
wire $aoi A2 [hop_chain [feed $status $aoi_point] $aoi_point]
wire $aoi B1 $old_bit
# a tree that carries the complement takes the AOI21's output as it is
# the AOI21 and the inverter are single-strength, so a buffer of the module drives the tree where the AOI21 is far
# from the root's loads
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [centre [$iterm getInst]]
  }
}
set stages {}
if {!$root_inverted} {
  lappend stages [take inv [centre $aoi]]
}
if {[distance [centre $aoi] [mean $loads]] > $spare_local} {
  lappend stages [take buf [centre $aoi]]
}
set source $aoi
foreach stage $stages {
  wire $stage A [output $source [output_pin $source]]
  set source $stage
}
wire $source [output_pin $source] $root_net

# checks of the edit
set problems {}
if {[llength [$block getInsts]] != $cells_before} {
  lappend problems "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
    lappend problems "[$inst getName] moved"
  }
}
foreach net [dict values $changed] {
  if {[upper_wired $net]} {
    lappend problems "[$net getName] has wiring on $upper_layers and would lose it"
  }
}
if {[llength $problems]} {
  error [join $problems \n]
}

# record
set record [open $::env(REPORTS)/metal_change.txt w]
puts $record "register $flag_register is spare flop [$flop getName] at [format "(%.1f, %.1f)" {*}$flop_point]"
puts $record "status bit 87 spliced at [$root_gate getName] ([kind $root_gate]) on [$root_net getName], bit 107 from [$status getName]"
puts $record "wire hops to the splice: [join $hops {, }]"
set counts [dict create]
foreach inst $used {
  dict incr counts [regsub {_\d+$} [kind $inst] {}]
}
puts $record "spares used: [llength $used] ([join [lmap {cell count} $counts { string cat "$count $cell" }] {, }])"
foreach inst $used {
  puts $record [format "  %-22s %-14s (%.1f, %.1f)" [$inst getName] [kind $inst] {*}[centre $inst]]
}
puts $record "nets changed: [dict size $changed]"
close $record
puts [exec cat $::env(REPORTS)/metal_change.txt]

# the changed nets lose their wiring, which the separate route replaces
set names [open $::env(OUT).nets w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $names $name
}
close $names
write_def $::env(OUT).def
