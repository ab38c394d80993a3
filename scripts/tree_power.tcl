set buffer_masters {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf\w+)_\d+$}
set spare_flops {^spare\d+_flop$}

# buffers and inverters of one clock's tree, split at the clock gates, and the sinks that hang on the port itself
proc clock_tree {clock} {
  global buffer_masters spare_flops
  set tree [dict create free {} gated {} gates 0 unbuffered 0 spares {}]
  set port [get_property [get_clocks $clock] sources]
  set todo [list [list [get_nets -of_objects $port] free 1]]
  while {[llength $todo]} {
    lassign [lindex $todo end] net side root
    set todo [lrange $todo 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match *diode* $master]} continue
      set output [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction==output"]]
      if {[regexp $buffer_masters $master]} {
        dict lappend tree $side $cell
        if {[llength $output]} {
          lappend todo [list $output $side 0]
        }
        continue
      }
      if {$root} {
        dict incr tree unbuffered
      }
      if {[string match *dlclkp* $master]} {
        dict incr tree gates
        if {[llength $output]} {
          lappend todo [list $output gated 0]
        }
      } elseif {[regexp $spare_flops [get_full_name $cell]]} {
        dict lappend tree spares $side
      }
    }
  }
  return $tree
}

# total power of some cells in mW, as the timer reports them one by one
proc power_mw {cells} {
  if {![llength $cells]} {
    return 0.0
  }
  with_output_to_variable text {report_power -instances $cells -format json -digits 6}
  set totals [regexp -all -inline {"total":\s*([-+0-9.eE]+)} $text]
  if {[llength $totals] != 2 * [llength $cells]} {
    error "the power report holds [expr {[llength $totals] / 2}] of [llength $cells] cells"
  }
  set sum 0.0
  foreach {match value} $totals {
    set sum [expr {$sum + $value}]
  }
  expr {1000.0 * $sum}
}

set heading "%-9s %9s %12s %13s %5s %11s %14s %8s %8s"
set columns "%-9s %9.3f %12d %13d %5d %11d %14d %8.3f %8.3f"

proc tree_power {} {
  set_thread_count $::env(THREADS)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(IN)
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $::env(IN)"
  }
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]

  set rows {}
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    set tree [clock_tree $clock]
    set free [dict get $tree free]
    set gated [dict get $tree gated]
    if {[dict get $tree unbuffered] || ![llength $free]} {
      error "no tree on $clock: [dict get $tree unbuffered] sinks or gates on its port, [llength $free] buffers below it"
    }
    set free_power [power_mw $free]
    set all_power [power_mw [concat $free $gated]]
    if {$free_power <= 0.0} {
      error "no power read for the free buffers of $clock"
    }
    set spares [dict get $tree spares]
    lappend rows [format $::columns $clock [get_property [get_clocks $clock] period] \
      [llength $free] [llength $gated] [dict get $tree gates] [llength $spares] [llength [lsearch -all $spares free]] \
      $free_power $all_power]
  }
  return $rows
}

if {[catch tree_power result]} {
  puts "FAIL tree-power: $result"
  exit 1
}
puts "tree power on $::env(IN), [file rootname [file tail [lindex $::env(LIBS) 0]]], placement estimate, clock activity of the SDC"
puts [format $heading clock "period ns" "free buffers" "gated buffers" gates "spare flops" \
  "on free leaves" "free mW" "all mW"]
puts [join $result \n]
exit 0
