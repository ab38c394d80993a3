foreach input [list $::env(DEF) $::env(NETS) $::env(CHANGE)] {
  if {![file exists $input]} {
    puts stderr "metal picture: $input is missing, so the metal revision has to be built first (make metal)"
    exit 1
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# used spares, the new register and the splice from the change record
set used {}
set notes {}
set record [open $::env(CHANGE)]
while {[gets $record line] >= 0} {
  if {[regexp {^\s+(spare\d+_\S+)\s+\S+\s+\(} $line -> name]} {
    lappend used $name
  } elseif {[regexp {^register (\S+) is spare flop (\S+) } $line -> register name]} {
    lappend notes $name [lindex [split $register .] end]
  } elseif {[regexp {^status bit (\d+) spliced at (\S+) } $line -> bit name]} {
    lappend notes $name "status bit $bit"
  }
}
close $record

set changed {}
set nets [open $::env(NETS)]
while {[gets $nets line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend changed [string trim $line]
  }
}
close $nets

foreach name [concat $used [dict keys $notes]] {
  if {[$block findInst $name] eq "NULL"} {
    puts stderr "metal picture: cell $name of the change record is not in $::env(DEF)"
    exit 1
  }
}
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    puts stderr "metal picture: changed net $name is not in $::env(DEF)"
    exit 1
  }
}
if {[llength $used] == 0 || [llength $changed] == 0} {
  puts stderr "metal picture: no used spares or no changed nets in $::env(CHANGE) and $::env(NETS)"
  exit 1
}
puts "metal picture: [llength $used] used spares, [llength $changed] changed nets"

proc centre {name} {
  set box [[$::block findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# the density map counts logic alone, so fill, decoupling and tap cells leave this copy of the design
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}

file delete $::env(IMAGE)

# highlights and labels exist only in a running GUI, so the picture is drawn in a hidden one
gui::show {
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_heatmap Placement Alpha 18
  gui::set_heatmap Placement rebuild

  gui::set_display_controls * visible false
  gui::set_display_controls Instances/Macro visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls Misc/Labels visible true

  # free spares, used spares, changed nets
  set spares 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare* $name] && $name ni $used} {
      select -type Inst -name $name -highlight 0
      incr spares
    }
  }
  puts "metal picture: $spares free spare cells"
  foreach name $used {
    select -type Inst -name $name -highlight 3
  }
  foreach name $changed {
    gui::highlight_net $name 2
  }

  # a used cell is a pixel or two across at this width, so each one also gets a marker
  foreach name $used {
    add_label -position [centre $name] -anchor center -color magenta -size 9 \u25cf
  }
  foreach {name text} $notes {
    lassign [centre $name] x y
    add_label -position [list $x [expr {$y - 60}]] -anchor "top center" -color magenta -size 11 $text
  }

  gui::fit
  save_image -width $::env(WIDTH) $::env(IMAGE)
} false

if {![file exists $::env(IMAGE)]} {
  puts stderr "metal picture: no image was written to $::env(IMAGE)"
  exit 1
}
