source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ports and limits
# this also builds the scan_en tree over the scan flops and clock gates
estimate_parasitics -placement
buffer_ports
repair_design

# setup with room for the clock tree and routing
repair_timing -setup -setup_margin $setup_margin

# legal placement
# conb_1 abutting some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# timing with ideal clocks
proc clock_slack {clock} {
  set worst [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  format "%-9s %9.3f %11.3f %7d" $clock [get_property $worst slack] $total $failing
}
estimate_parasitics -placement
set corner [string map {sky130_fd_sc_hd__ {}} [file rootname [file tail [lindex $::env(LIBS) 0]]]]
set lines [list "corner $corner, ideal clocks" "clock          wns (ns)    tns (ns)  failing"]
foreach clock {core_clk link_clk} {
  lappend lines [clock_slack $clock]
}

# utilization as sign-off counts it: cells, taps and macros over the core, without fill and decap
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
lappend lines [format "utilization %.1f %%" [expr {100 * $used / ([$core dx] * double([$core dy]))}]]

set report [open $::env(REPORTS)/placed.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_design detail_place

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
