source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# read data registers
# the read data register of each SRAM named goes into a strip along its read data pins, found through the nets of
# those pins; the groups are made here, since the scan swap replaces the flops
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pattern $read_register_macros {
    if {![string match $pattern [$inst getName]]} continue
    set flops {}
    set pins_x {}
    set pins_y {}
    foreach iterm [$inst getITerms] {
      if {![string match $read_data_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      lappend pins_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match *df* [[[$load getInst] getMaster] getName]]} {
          lappend flops [$load getInst]
        }
      }
    }
    if {![llength $flops]} {
      error "no read data register found at [$inst getName]"
    }
    set box [$inst getBBox]
    set pin_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
    set lx [tcl::mathfunc::min {*}$pins_x]
    set ux [tcl::mathfunc::max {*}$pins_x]
    set halo [expr {round($macro_halo * $dbu)}]
    set depth [expr {round($read_register_strip * $dbu)}]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
      set ly [expr {[$box yMax] + $halo}]
      set uy [expr {$ly + $depth}]
    } else {
      set uy [expr {[$box yMin] - $halo}]
      set ly [expr {$uy - $depth}]
    }
    set name [string map {. _ [ _ ] _} [$inst getName]]
    set region [odb::dbRegion_create $block read_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region read_$name]
    foreach flop $flops {
      $group addInst $flop
    }
    puts "read register of [$inst getName]: [llength $flops] flops in [format {%.1f %.1f %.1f %.1f} \
      [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [expr {double($ux) / $dbu}] [expr {double($uy) / $dbu}]]"
  }
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_design global_place

write_db $::env(OUT).odb
