set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[file extension $::env(IN)] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(IN)
} else {
  read_db $::env(IN)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "no placed design in $::env(IN)"
}
set dbu [$block getDefUnits]

# arrivals at the slow corner without derates, as the measurement takes them
set ::sdc_mode func
read_sdc $::env(SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
  if {[info exists ::env(ESTIMATE_WIRES)] && $::env(ESTIMATE_WIRES) ne ""} {
    source $::env(ESTIMATE_WIRES)
  }
  estimate_parasitics -$::env(ESTIMATE)
} else {
  estimate_parasitics -placement
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  format "%.1f\t%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin_name"
  }
  format "%.4f" $value
}

# walk each clock's tree from its port: one line for each tree cell and each sink, with the tree cell that drives it
set cells [open $::env(OUT_DIR)/tree_cells.tsv w]
set sinks [open $::env(OUT_DIR)/sinks.tsv w]
puts $cells "clock\tcell\tmaster\tx\ty\tdriver\tkind\tinput_arrival\toutput_arrival\tfanout\tlevel"
puts $sinks "clock\tpin\tmaster\tx\ty\tdriver\tarrival"
foreach clock {core_clk link_clk} {
  set todo [list [list [[$block findBTerm $clock] getNet] port 0]]
  while {[llength $todo]} {
    lassign [lindex $todo end] net driver level
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf\w+|dlygate\w+|dlclkp|sdlclkp)_\d+$} $master -> kind]} {
        set output ""
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set output $term
          }
        }
        if {$output eq ""} continue
        set out_name "[$inst getName]/[[$output getMTerm] getName]"
        set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
        if {[string match *dlclkp $kind] && [[$iterm getMTerm] getName] ne "CLK"} continue
        puts $cells [join [list $clock [$inst getName] $master [location $inst] $driver $kind [arrival $pin_name] \
          [arrival $out_name] $fanout $level] \t]
        lappend todo [list [$output getNet] [$inst getName] [expr {$level + 1}]]
      } elseif {![string match *diode* $master]} {
        puts $sinks [join [list $clock $pin_name $master [location $inst] $driver [arrival $pin_name]] \t]
      }
    }
  }
}
close $cells
close $sinks
puts "clock sinks written to $::env(OUT_DIR)"
