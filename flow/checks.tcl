# a stage ends with an error on a constraint gap, an unconnected supply pin or an illegal macro
proc check_design {stage} {
  global block dbu
  set problems {}

  set gaps $::env(REPORTS)/$stage.check_setup.txt
  check_setup -verbose > $gaps
  set channel [open $gaps]
  set text [string trim [read $channel]]
  close $channel

  # once input delays name a reference pin, the router's timer lists inputs that drive nothing as unconstrained
  # endpoints; such a port has no path, so it is dropped here, and any other line still counts
  set kept {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} continue
    lappend kept $line
  }
  set text [string trim [join $kept \n]]
  if {$text ne ""} {
    lappend problems "constraints leave gaps, listed in $gaps"
  }

  set open_supplies 0
  set macros {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {$open_supplies} {
    lappend problems "$open_supplies supply pins are unconnected"
  }

  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set far [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }

  if {[llength $problems]} {
    error "$stage: [join $problems {; }]"
  }
}

# clock root of a net, through clock gates and clock buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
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
