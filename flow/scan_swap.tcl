# the swap makes every flop anew, which would drop the exceptions that name them, so it reads no constraints
set untimed 1
source [file join [file dirname [info script]] open.tcl]

# every flop becomes its scan twin, under the same name, with its shift enable on scan_en
# until the chains are stitched after global placement, each scan data pin holds the flop's own output
set enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix cell]} continue
  set scan [[ord::get_db] findMaster ${prefix}s$cell]
  if {$scan eq "NULL"} {
    error "[$master getName] has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_q"]
  }
  [$inst findITerm SCD] connect [$q getNet]
  incr swapped
}
puts "swapped $swapped flops"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flops are left without scan"
}
global_connect

write_db $::env(OUT).odb
