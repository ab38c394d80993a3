set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the routes of every net that the edits touch are updated once the edits end
global_route -start_incremental

# places of the base's cells, which the ECO must leave where they are
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] "[$inst getLocation] [$inst getOrient]"
}
proc moved_cells {} {
  set moved {}
  dict for {name place} $::base_places {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && "[$inst getLocation] [$inst getOrient]" ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# new netlist
# a flat netlist of cells, so each instance is its master, its name and its pin connections
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
  }
  return $name
}

set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
set ports [dict create]
foreach {- direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
  foreach port [split [string map {, " "} $names]] {
    if {$port eq ""} continue
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$port\[$bit\]" $direction
      }
    } else {
      dict set ports $port $direction
    }
  }
}
set masters [dict create]
set pins [dict create]
set driver [dict create]
foreach {- master name body} [regexp -all -inline {\n\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "no master $master for $name"
  }
  set name [db_name $name]
  dict set masters $name $db_master
  set connections {}
  foreach {- port wires} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    if {$wires eq ""} continue
    # a bus pin takes a concatenation, most significant bit first
    if {[string index $wires 0] eq "\{"} {
      set bits [lmap wire [split [string trim $wires "{} "] ,] { string trim $wire }]
      set width [llength $bits]
      set bus {}
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bus "$port\[[expr {$width - 1 - $bit}]\]" [lindex $bits $bit]
      }
    } else {
      set bus [list $port $wires]
    }
    foreach {pin net} $bus {
      set mterm [$db_master findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "$master has no pin $pin, which $name connects"
      }
      set net [db_name $net]
      lappend connections $pin $net
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set driver $net [list $name $pin]
      }
    }
  }
  dict set pins $name $connections
}
unset text
puts "new netlist: [dict size $masters] cells, [dict size $ports] port bits"

# registers, clock gates and macros bound the cones, and keep their names in both netlists
proc is_leaf {name} {
  set master [dict get $::masters $name]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc inputs_of {name} {
  set master [dict get $::masters $name]
  set inputs {}
  foreach {pin net} [dict get $::pins $name] {
    if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} {
      lappend inputs $pin $net
    }
  }
  return $inputs
}

# kept nets
# a net that the RTL keeps is named alike in both netlists, and bounds the cones as a register does; where its own
# cone changes, the ECO drives the base's net anew and leaves its loads as they are
set kept_nets [dict create]
set base_nets [dict create]
foreach name $eco_kept_nets {
  set net [expr {[dict exists $driver $name] ? $name : "\\$name"}]
  if {![dict exists $driver $net] || [is_leaf [lindex [dict get $driver $net] 0]]} {
    error "no kept net $name, driven by a gate, in the new netlist"
  }
  if {[$block findNet $name] eq "NULL"} {
    error "no kept net $name in the base"
  }
  dict set kept_nets $net 1
  dict set base_nets $net $name
}
puts "kept nets: [join $eco_kept_nets {, }]"

# leaves of the cone behind a net of the new netlist, with a kept net on the way as net:NAME; a kept net's own cone
# starts behind its driver
proc cone_leaves {net {through 0}} {
  set leaves {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $::kept_nets $net] && !$through} {
      lappend leaves net:$net
      continue
    }
    set through 0
    if {![dict exists $::driver $net]} continue
    set name [lindex [dict get $::driver $net] 0]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[is_leaf $name]} {
      lappend leaves $name
      continue
    }
    foreach {pin input} [inputs_of $name] {
      lappend pending $input
    }
  }
  return $leaves
}

# changed registers
# a register is new if the base lacks it, and an existing one has changed where its cone reads a new register
set added {}
dict for {name master} $masters {
  if {[is_leaf $name] && [$block findInst $name] eq "NULL"} {
    if {[$master isBlock] || [$master findMTerm D] eq "NULL"} {
      error "$name is new and is no flop"
    }
    lappend added $name
  }
}
proc reads_change {leaves} {
  foreach leaf $leaves {
    if {$leaf in $::added} {
      return 1
    }
  }
  return 0
}
set changed_kept [dict create]
dict for {net -} $kept_nets {
  if {[reads_change [cone_leaves $net 1]]} {
    dict set changed_kept net:$net 1
  }
}

# leaves of the cone behind a pin of the base, with the kept nets named as the new netlist names them
set kept_by_base [dict create]
dict for {net name} $base_nets {
  dict set kept_by_base $name net:$net
}
proc base_leaves {iterm} {
  set leaves {}
  set seen [dict create]
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict exists $::kept_by_base [$net getName]]} {
      lappend leaves [dict get $::kept_by_base [$net getName]]
      continue
    }
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set inst [$source getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        lappend leaves [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  lsort -unique $leaves
}

# a register input changes where its cone reads a new register; one that reads a changed kept net is left as it is
# where the base's cone reads the same registers and kept nets, since that net is driven anew in place, and changes
# where the base built the same value another way, such as from the kept net's own inputs
set changed {}
dict for {name master} $masters {
  if {![is_leaf $name] || $name in $added} continue
  foreach {pin net} [inputs_of $name] {
    if {$pin eq "CLK"} continue
    set leaves [cone_leaves $net]
    if {[reads_change $leaves]} {
      lappend changed $name $pin
      continue
    }
    foreach leaf $leaves {
      if {[dict exists $changed_kept $leaf]} {
        set iterm [[$block findInst $name] findITerm $pin]
        if {[base_leaves $iterm] ne [lsort -unique $leaves]} {
          lappend changed $name $pin
        }
        break
      }
    }
  }
}
if {![llength $added] && ![llength $changed] && ![dict size $changed_kept]} {
  error "the new netlist adds no register and changes none"
}
puts "new registers: [join $added {, }]"
puts "changed register inputs: [join [lmap {name pin} $changed { string cat $name/$pin }] {, }]"
puts "changed kept nets: [join [lmap leaf [dict keys $changed_kept] { string range $leaf 4 end }] {, }]"

# cone copy
# each gate of the new netlist is copied once, and its leaves join the nets that the base's registers and ports drive
set touched [dict create]
set copies [dict create]
set created {}
set count 0

proc connect {iterm net} {
  dict set ::touched [$net getName] 1
  $iterm connect $net
}

proc leaf_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_[string tolower $pin]"]
    connect $iterm $net
  }
  return [$iterm getNet]
}

proc copy_net {net {through 0}} {
  global block
  if {[dict exists $::kept_nets $net] && !$through} {
    return [$block findNet [dict get $::base_nets $net]]
  }
  if {![dict exists $::driver $net]} {
    if {![dict exists $::ports $net]} {
      error "net $net of the new netlist has no driver"
    }
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no port $net in the base"
    }
    return [$bterm getNet]
  }
  lassign [dict get $::driver $net] name pin
  if {[is_leaf $name]} {
    return [leaf_net $name $pin]
  }
  if {![dict exists $::copies $name]} {
    incr ::count
    set inst [odb::dbInst_create $block [dict get $::masters $name] "eco_cell_$::count"]
    dict set ::copies $name $inst
    lappend ::created $inst
    foreach {output wire} [dict get $::pins $name] {
      if {[[$inst findITerm $output] getIoType] eq "OUTPUT"} {
        set copy [odb::dbNet_create $block "eco_net_${::count}_[string tolower $output]"]
        connect [$inst findITerm $output] $copy
      }
    }
    foreach {input wire} [inputs_of $name] {
      connect [$inst findITerm $input] [copy_net $wire]
    }
  }
  return [[[dict get $::copies $name] findITerm $pin] getNet]
}

# new flops
# each becomes the scan twin of its synthesized flop, as every flop of the base is
foreach name $added {
  set master [dict get $masters $name]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix cell]} {
    error "$name is a [$master getName], which has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${prefix}s$cell] $name]
  lappend created $inst
  connect [$inst findITerm Q] [odb::dbNet_create $block "[$inst getName]_q"]
}

# the base's cone of each changed pin is cut off and swept once every pin has its new cone
set cut {}
foreach {name pin} $changed {
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend cut [$old getName]
  }
  connect $iterm [copy_net [dict get [dict get $pins $name] $pin]]
}
foreach name $added {
  set inst [$block findInst $name]
  foreach {pin net} [inputs_of $name] {
    connect [$inst findITerm $pin] [copy_net $net]
  }
}

# a changed kept net takes its new driver, and the base's driver is cut off onto a net of its own, to be swept
dict for {leaf -} $changed_kept {
  set name [string range $leaf 4 end]
  set net [$block findNet [dict get $base_nets $name]]
  set source [copy_net $name 1]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set old [odb::dbNet_create $block "eco_cut_[$net getName]"]
      $iterm disconnect
      connect $iterm $old
      lappend cut [$old getName]
    }
  }
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm disconnect
      connect $iterm $net
    }
  }
  dict set touched [$net getName] 1
  dict unset touched [$source getName]
  odb::dbNet_destroy $source
}
puts "copied [dict size $copies] gates"

# sweep
# a net that drives nothing loses its driver, and the sweep goes on behind it
# antenna diodes on such a net go with it
proc live_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [[[$iterm getInst] getMaster] getName] ne $::diode_master} {
      return 1
    }
  }
  return 0
}

set swept {}
set pending $cut
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [live_loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
        set used 1
      }
    }
    if {$used} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend outputs [$iterm getNet]
      } else {
        dict set touched [[$iterm getNet] getName] 1
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend swept [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      foreach iterm [$output getITerms] {
        lappend swept [list [[$iterm getInst] getName] $diode_master]
        odb::dbInst_destroy [$iterm getInst]
      }
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
}
puts "swept [llength $swept] cells"

# scan
# a new flop goes into the chain just ahead of the nearest flop on its own clock leaf, so the chain keeps one clock
# between neighbours
# a flop behind a synchronizer's first stage is passed over, since that stage must drive only its second one
set chains [dict create]
set channel [open $::env(SCAN_REPORT)]
foreach line [split [string trim [read $channel]] \n] {
  if {![regexp {^(\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain clock length head tail]} {
    error "unread line in $::env(SCAN_REPORT): $line"
  }
  dict set chains $chain [list $clock $length $head $tail]
}
close $channel

proc chain_of {inst} {
  set net [[$inst findITerm SCD] getNet]
  set flops 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        return [list $chain [expr {$flops == 0}]]
      }
    }
    set from ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set from [$iterm getInst]
      }
    }
    if {$from eq ""} {
      error "the scan path ahead of [$inst getName] has no driver on [$net getName]"
    }
    if {[$from findITerm SCD] ne "NULL"} {
      set net [[$from findITerm SCD] getNet]
      incr flops
      continue
    }
    # buffers of repair may sit on a Q net or a scan input
    set inputs [lmap iterm [$from getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} { set iterm } else continue
    }]
    if {[llength $inputs] != 1} {
      error "the scan path ahead of [$inst getName] runs through [$from getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "no scan input ahead of [$inst getName]"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# placement targets
# every new cell starts where its placed neighbours are and settles at the mean of all its neighbours
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set target [dict create]
set fixed_x 0.0
set fixed_y 0.0
set fixed 0
foreach inst $created {
  foreach other [neighbours $inst] {
    if {$other ni $created} {
      set box [$other getBBox]
      set fixed_x [expr {$fixed_x + [$box xCenter]}]
      set fixed_y [expr {$fixed_y + [$box yCenter]}]
      incr fixed
    }
  }
}
foreach inst $created {
  dict set target $inst [list [expr {$fixed_x / $fixed}] [expr {$fixed_y / $fixed}]]
}
# a new flop sits among the other sinks of its clock net, which is often a clock gate's output without buffers, so
# that the gate drives no long wire: on the 100 MHz base with release 1.1's pins the tail direction flop, placed by
# its data neighbours 240 um from its gate's flops, left that gate's 14 sinks at 331 ps of clock slew (at most 150)
set anchored [dict create]
foreach name $added {
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "$name has no clock"
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [lsearch -exact $created $other] >= 0 || [$iterm getIoType] ne "INPUT"} continue
    set box [$other getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr sinks
  }
  if {$sinks} {
    dict set target $inst [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
    dict set anchored $inst 1
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $created {
    if {[dict exists $anchored $inst]} continue
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach other [neighbours $inst] {
      if {[dict exists $target $other]} {
        lassign [dict get $target $other] x y
      } else {
        set box [$other getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr weight
    }
    if {$weight} {
      dict set target $inst [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}

# chain insertion
set scan_changes {}
foreach name $added {
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "$name has no clock"
  }
  lassign [dict get $target $inst] x y
  set best ""
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [lsearch -exact $created $other] >= 0 || [$other findITerm SCD] eq "NULL"} continue
    if {[regexp $sync_first_stage [scan_driver [[$other findITerm SCD] getNet]]]} continue
    set box [$other getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop on the clock net [$clock getName] of $name"
  }
  lassign [chain_of $best] chain first
  lassign [dict get $chains $chain] chain_clock length head tail
  if {![dict exists $scan_chains $chain_clock] || $chain ni [dict get $scan_chains $chain_clock]} {
    error "chain $chain is not a $chain_clock chain of the flow"
  }
  set into [$best findITerm SCD]
  set from [$into getNet]
  $into disconnect
  dict set touched [$from getName] 1
  connect [$inst findITerm SCD] $from
  connect $into [[$inst findITerm Q] getNet]
  connect [$inst findITerm SCE] [[$best findITerm SCE] getNet]
  if {$first} {
    set head $name
  }
  dict set chains $chain [list $chain_clock [expr {$length + 1}] $head $tail]
  lappend scan_changes "$name ahead of [$best getName] in chain $chain"
}
set report [open $::env(REPORTS)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  puts $report [join [concat $chain [dict get $chains $chain]]]
}
close $report
global_connect

# taps
# a new gate reads a net of the base at the buffer of its repeater tree nearest to it, so that it hangs no long wire
# on a weak driver such as the issue flop
set made [dict create]
foreach inst $created {
  dict set made [$inst getName] 1
}

proc tap_of {net x y} {
  set best $net
  set best_distance ""
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      } elseif {![dict exists $::made [$inst getName]] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $best
}

set tapped 0
foreach inst [dict values $copies] {
  lassign [dict get $target $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set from ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set from [$other getInst]
      }
    }
    if {$from eq "" || [dict exists $made [$from getName]]} continue
    set tap [tap_of $net $x $y]
    if {$tap ne $net} {
      $iterm disconnect
      connect $iterm $tap
      incr tapped
    }
  }
}
puts "moved $tapped inputs of new gates to nearer buffers"

# separate loads
# a base driver whose net gains new gates far from it gets a buffer beside it that drives the new gates alone, so that
# the base's own loads keep their wire and the driver, which is held, hangs no long wire: on the 100 MHz base the cone
# read a single-strength header flop 375 um away, whose output then broke the slew limit at sign-off
set separate_um 50.0
set separate_master sky130_fd_sc_hd__buf_4
set separated 0
set separate_distance [expr {$separate_um * $dbu}]
set read_nets [dict create]
foreach inst [dict values $copies] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL"} {
      dict set read_nets [$net getName] $net
    }
  }
}
foreach net [dict values $read_nets] {
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[dict exists $made [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "" || [dict exists $made [$driver getName]] || ![llength $new_loads]} continue
  set box [$driver getBBox]
  set far 0
  foreach iterm $new_loads {
    lassign [dict get $target [$iterm getInst]] x y
    if {abs($x - [$box xCenter]) + abs($y - [$box yCenter]) > $separate_distance} {
      set far 1
    }
  }
  if {!$far} continue
  incr separated
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $separate_master] eco_separate_$separated]
  set out [odb::dbNet_create $block eco_separate_net_$separated]
  connect [$buffer findITerm A] $net
  foreach iterm $new_loads {
    $iterm disconnect
    connect $iterm $out
  }
  connect [$buffer findITerm X] $out
  lappend created $buffer
  dict set made [$buffer getName] 1
  dict set target $buffer [list [$box xCenter] [$box yCenter]]
}
global_connect
puts "separated the new loads of $separated base nets behind buffers"

# room for the new cells
# each new cell takes the run of abutting decoupling and fill cells nearest its target that is wide enough for it,
# and what is left of the run is filled again after routing
set physical [concat $decap_masters $fill_masters]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row fillers} $rows {
  dict set rows $row [lsort -integer -index 0 $fillers]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc nearest_run {width x y} {
  set best ""
  set best_cost 0
  set order [lsort -real -index 0 [lmap row [dict keys $::rows] { list [expr {abs($row - $y)}] $row }]]
  foreach row [lmap entry $order { lindex $entry 1 }] {
    if {$best ne "" && abs($row - $y) >= $best_cost} break
    set fillers [dict get $::rows $row]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fillers $first] start end
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $fillers $last+1 0] == $end} {
        incr last
        set end [lindex $fillers $last 1]
      }
      if {$end - $start < $width} continue
      set cost [expr {abs($start + $width / 2.0 - $x) + abs($row - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row $first $last $start]
        set best_cost $cost
      }
    }
  }
  return $best
}

set pad [[[lindex [$block getRows] 0] getSite] getWidth]
proc take_room {insts} {
  global block rows row_height pad dbu target removed
  foreach inst [lsort -command [list apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}] $insts] {
    lassign [dict get $target $inst] x y
    set width [[$inst getMaster] getWidth]
    set padding [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $pad : 0}]
    set run [nearest_run [expr {$width + 2 * $padding}] $x [expr {$y - $row_height / 2}]]
    if {$run eq ""} {
      error "no free run of [expr {double($width) / $dbu}] um for [$inst getName]"
    }
    lassign $run row first last start
    set fillers [dict get $rows $row]
    set orient [[lindex $fillers $first 2] getOrient]
    foreach entry [lrange $fillers $first $last] {
      set filler [lindex $entry 2]
      lappend removed [list [$filler getName] [[$filler getMaster] getName]]
      odb::dbInst_destroy $filler
    }
    dict set rows $row [lreplace $fillers $first $last]
    $inst setOrient $orient
    $inst setLocation [expr {$start + $padding}] $row
    $inst setPlacementStatus PLACED
  }
}

set removed {}
take_room $created

# repair of the edited nets
# every other net and cell is held, so that repair buffers and sizes only what the ECO made or rewired, and its
# buffers then take room in the fill as the new cells did
proc instance_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# cells that a step added since the names were taken, each with its place as target
proc added_since {names} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend found $inst
      dict set ::made [$inst getName] 1
      set box [$inst getBBox]
      dict set ::target $inst [list [$box xCenter] [$box yCenter]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
          dict set ::touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  return $found
}

set before [instance_names]
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $made [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
estimate_parasitics -placement
# the repair reads placement estimates of wires that the incremental router then lays around the routed base: on the
# 100 MHz base a new gate's output estimated within the flow's margin came out at 0.80 ns of slew (limit 0.75 ns) on
# extracted wires, so the ECO repairs to a wider margin than the flow
set eco_slew_margin 40
set eco_cap_margin 30
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# the new gates have the sizes of the patched RTL's own synthesis, so setup is repaired on what the ECO made; the
# placement estimate of the routed base reads its paths about 0.5 ns faster than their extraction (on the 100 MHz
# base the new write rule's path to the banks' write gates: 0.70 ns on the estimate, 0.22 ns once routed), so the
# margin is the flow's and that much more
set eco_setup_margin [expr {$setup_margin + 0.5}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
foreach object $kept {
  $object setDoNotTouch 0
}
set buffers [added_since $before]

# repair can shift neighbours to make room for its buffers, so cells of the base go back to their places and shifted
# fill is taken out, since the buffers are placed in the fill in any case
foreach name [moved_cells] {
  set inst [$block findInst $name]
  lassign [dict get $base_places $name] x y orient
  if {[[$inst getMaster] getName] in $physical} {
    dict set rows $y [lsearch -all -inline -not -index 2 -exact [dict get $rows $y] $inst]
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  } else {
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}
puts "repair added [llength $buffers] cells"
take_room $buffers
# setup repair can take out a buffer that the ECO or repair made, so the new cells are listed again by name
set created {}
dict for {name -} $made {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend created $inst
  }
}

# slow drivers
# repair buffers the loads of a slow gate but leaves the gate's size, so a new gate whose output stays over the slew
# limit less the ECO's margin on the estimate takes the next drive strength of its family, and a run of fill wide
# enough for it: on the 100 MHz base an o41ai_1, four transistors in series, came out at 0.80 ns with one load
set slow_slew [expr {0.75 * (100 - $eco_slew_margin) / 100.0}]
set resized [dict create]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set slow {}
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $slow_slew} {
        lappend slow $inst
      }
    }
  }
  set grown 0
  foreach inst [lsort -unique $slow] {
    if {![regexp {^(sky130_fd_sc_hd__\w+_)(\d+)$} [[$inst getMaster] getName] -> family strength]} continue
    foreach larger {2 4 8 12 16} {
      set master [[ord::get_db] findMaster $family$larger]
      set usable [expr {$master ne "NULL"}]
      foreach pattern $::env(LAYOUT_DONT_USE) {
        if {[string match $pattern $family$larger]} {
          set usable 0
        }
      }
      if {$larger > $strength && $usable} {
        $inst swapMaster $master
        dict set resized $inst 1
        incr grown
        break
      }
    }
  }
  if {!$grown} break
}
take_room [dict keys $resized]
puts "sized up [dict size $resized] slow gates"
puts "took out [llength $removed] decoupling and fill cells"

# placement of the new cells alone
# every other cell is locked while the new ones are legalized, then set back
proc legalize {} {
  global block made
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $made [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# routing
# the wires of every net whose pins changed are taken out, so that the router draws them anew
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental

set markers $::env(REPORTS)/eco_drc.rpt
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
set channel [open $markers]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations} {
  error "the router left $violations violations, listed in $markers"
}

# antennas
# the router cures most of them itself, and what is left gets diodes and another route
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.txt]
  if {!$antennas} break
  set before [instance_names]
  repair_antennas $diode_master -ratio_margin $antenna_margin
  set diodes [added_since $before]
  take_room $diodes
  lappend created {*}$diodes
  legalize
  detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS)/eco_antennas.txt]} {
  error "antenna violations are left, listed in $::env(REPORTS)/eco_antennas.txt"
}

# fill
set moved [moved_cells]
if {[llength $moved]} {
  error "[llength $moved] cells of the base have moved, such as [lindex $moved 0]"
}
filler_placement -prefix FILLER_ECO_ $physical
global_connect
check_placement -verbose
check_design eco

# changes
set lines [list "ECO of [file tail $::env(NETLIST)] on [file tail $::env(IN)]" \
  "added [llength $created] cells, swept [llength $swept], took out [llength $removed] decoupling and fill cells, rerouted [llength $rerouted] nets"]
lappend lines "" "new registers" {*}$added "" "changed register inputs" {*}[lmap {name pin} $changed { string cat $name/$pin }]
lappend lines "" "scan" {*}$scan_changes
lappend lines "" "added cells" {*}[lmap inst $created { format "%-40s %s" [$inst getName] [[$inst getMaster] getName] }]
lappend lines "" "swept cells" {*}[lmap entry $swept { format "%-40s %s" {*}$entry }]
lappend lines "" "rerouted nets" {*}[lsort $rerouted]
set report [open $::env(REPORTS)/eco_changes.txt w]
puts $report [join $lines \n]
close $report

# cells of the base that the frozen check must excuse: new flops on the base's clock leaves, and every swept cell
set report [open $::env(REPORTS)/eco_except.txt w]
puts $report [join [concat $added [lsort [lmap entry $swept { lindex $entry 0 }]]] \n]
close $report
puts [join [lrange $lines 0 1] \n]

set physical [concat $decap_masters $fill_masters [list $tap_master]]
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $physical $::env(OUT).v
write_verilog -include_pwr_gnd $::env(OUT).pg.v

# timing on extracted wires, as after routing
foreach {corner rules} [list slow $::env(RULES_MAX) fast $::env(RULES_MIN)] {
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(REPORTS)/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORTS)/eco_$corner.spef
}
timing_table eco "ECO, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
# the stage stops on a slew or capacitance violation at a pin that it made or rewired; this extraction reads some
# nets of the base over the limit that sign-off's own passes (a fifo data net at 0.81 ns of 0.75 on the 82.5 MHz
# base), and those stay the base's, judged by sign-off
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/eco_limits.txt
set ours {}
set base_only 0
set is_rerouted [dict create]
foreach name $rerouted {
  dict set is_rerouted $name 1
}
set channel [open $::env(REPORTS)/eco_limits.txt]
foreach line [split [read $channel] \n] {
  if {[string first "(VIOLATED)" $line] < 0} continue
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    lappend ours [lindex $line 0]
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name, which eco_limits.txt names"
  }
  set iterm [$inst findITerm $pin_name]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {[dict exists $made [$inst getName]] || ($net ne "NULL" && [dict exists $is_rerouted [$net getName]])} {
    lappend ours "$inst_name/$pin_name"
  } else {
    incr base_only
  }
}
close $channel
puts "limit violations: [llength $ours] at pins that the ECO made or rewired, $base_only at pins of the base"
if {[llength $ours]} {
  error "[llength $ours] pins that the ECO made or rewired are over their slew or capacitance limit, such as [lindex $ours 0]"
}
