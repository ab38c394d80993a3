# worst and total slack of one clock at one corner, setup or hold
proc clock_slack {clock corner delay} {
  set worst [lindex [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1] 0]
  if {$worst eq ""} {
    error "no $delay path of $clock at $corner"
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  format "%9.3f %9.3f %7d" [get_property $worst slack] $total $failing
}

# setup and hold of each clock at both corners, written to the stage's report and the log
proc timing_table {stage title} {
  set lines [list $title "clock     corner  setup wns setup tns failing  hold wns  hold tns failing"]
  foreach clock {core_clk link_clk} {
    foreach corner {slow fast} {
      lappend lines [format "%-9s %-6s %s %s" $clock $corner [clock_slack $clock $corner max] [clock_slack $clock $corner min]]
    }
  }
  set report [open $::env(REPORTS)/$stage.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# clock arrival at a pin, midway between its early and late values
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in: $text"
  }
  expr {($early + $late) / 2}
}

# each SRAM's read clock against the flops that capture its read data
proc sram_clock_table {stage clock} {
  global block
  set lines [list "SRAM read clock against its read data flops, $clock" \
    "sram                                   corner  clk1 (ns)  flops (ns)  flops later by (ns)"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set flops [get_pins -quiet "$wrapper.rd_data*/CLK"]
    if {![llength $flops]} {
      error "no read data flops under $wrapper"
    }
    foreach corner {slow fast} {
      set sram [clock_arrival [get_pins $name/clk1] $clock $corner]
      set total 0.0
      foreach pin $flops {
        set total [expr {$total + [clock_arrival $pin $clock $corner]}]
      }
      set mean [expr {$total / [llength $flops]}]
      lappend lines [format "%-38s %-6s %9.3f %11.3f %20.3f" [string map {\\ {}} $name] $corner $sram $mean [expr {$mean - $sram}]]
    }
  }
  set report [open $::env(REPORTS)/${stage}_sram_clocks.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
