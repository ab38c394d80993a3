foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    error "median of no values"
  }
  expr {($count % 2) ? [lindex $values [expr {$count / 2}]] \
    : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

# cell centres by group
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    dict lappend groups "lane $lane" $point
  } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.u_sram\.rd_data\[} $name -> bank]} {
    dict lappend groups "bank $bank read register" $point
  } elseif {[regexp {^u_sample_regfile\.(dist|vict)_sample\[(\d+)\]} $name -> kind bit]} {
    dict lappend groups "selects [expr {$bit / 24}]" $point
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    dict lappend groups $unit $point
  }
}

proc centre {group} {
  global groups
  if {![dict exists $groups $group]} {
    error "no cells of $group"
  }
  set points [dict get $groups $group]
  list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# bank columns, from the macros
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^g_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank]} {
    set box [$inst getBBox]
    dict set columns $bank [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set lanes [llength [lsearch -all -glob [dict keys $groups] "lane *"]]
set victims [expr {[dict size $columns] / $lanes}]

puts "unit positions in $::env(IN)"
puts [format "%-22s %6s %9s %9s %22s %14s %14s" unit cells "median x" "median y" "its banks' columns" "to its reads" "to selects"]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set here [centre "lane $lane"]
  set spans {}
  set reads {}
  for {set victim 0} {$victim < $victims} {incr victim} {
    set bank [expr {$victims * $lane + $victim}]
    lassign [dict get $columns $bank] x0 x1
    lappend spans [format "%.0f-%.0f" $x0 $x1]
    lappend reads [format "%.0f" [distance $here [centre "bank $bank read register"]]]
  }
  puts [format "%-22s %6d %9.0f %9.0f %22s %14s %14.0f" "g_lane\[$lane\]" [llength [dict get $groups "lane $lane"]] {*}$here \
    [join [lsort -unique $spans] ,] [join $reads ,] [distance $here [centre "selects $lane"]]]
}
foreach unit [lsort [dict keys $groups]] {
  if {![string match u_* $unit]} continue
  puts [format "%-22s %6d %9.0f %9.0f" $unit [llength [dict get $groups $unit]] {*}[centre $unit]]
}

# half-perimeter wire length of the signal nets
set length 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set length [expr {$length + ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}
puts [format "half-perimeter wire length of the signal nets, by cell centres: %.0f um" $length]
puts "distances are Manhattan, between medians of cell centres"
