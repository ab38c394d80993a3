source [file join [file dirname [info script]] open.tcl]

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no scan chains"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [$inst getName] [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# order along strips
# flops are taken up one strip and down the next, and each chain is a run of that order, so chains stay compact
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set report [open $::env(REPORTS)/scan_chains.txt w]
dict for {clock chains} $scan_chains {
  set keyed {}
  foreach flop [dict get $flops $clock] {
    lassign $flop name x y
    set strip [expr {int(($x - $core_x) / $scan_strip_width)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $name]
  }
  set order [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }]

  # a synchronizer's first stage is followed by its own second stage, whose data pin is already on that net,
  # so the first stage drives nothing else and never ends a chain
  set follower [dict create]
  set second [dict create]
  foreach name $order {
    if {![regexp $sync_first_stage $name]} continue
    foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        dict set follower $name [[$iterm getInst] getName]
        dict set second [[$iterm getInst] getName] 1
      }
    }
  }
  set units {}
  foreach name $order {
    if {[dict exists $second $name]} continue
    lappend units [expr {[dict exists $follower $name] ? [list $name [dict get $follower $name]] : [list $name]}]
  }

  set count [llength $order]
  set placed 0
  set next 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set target [expr {round(double($count) * ($index + 1) / [llength $chains])}]
    set members {}
    while {$placed < $target && $next < [llength $units]} {
      set unit [lindex $units $next]
      lappend members {*}$unit
      incr placed [llength $unit]
      incr next
    }
    if {[regexp $sync_first_stage [lindex $members end]]} {
      error "chain [lindex $chains $index] would end on [lindex $members end]"
    }

    # stitch
    set chain [lindex $chains $index]
    set from [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $from
      set from [[$inst findITerm Q] getNet]
    }

    # scan out through a buffer of its own, in place of the tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out [$port getNet]
    foreach iterm [$out getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $out
    set last_box [[$block findInst [lindex $members end]] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    puts $report "$chain $clock [llength $members] [lindex $members 0] [lindex $members end]"
  }
}
close $report
global_connect

write_db $::env(OUT).odb
