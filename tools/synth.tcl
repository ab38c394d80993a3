set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a proof may ask for modules to stay black boxes (READ_OPTIONS: -blackbox NAME ...)
set read_options [expr {[info exists ::env(READ_OPTIONS)] ? $::env(READ_OPTIONS) : ""}]
foreach define [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : ""}] {
  lappend read_options -define $define
}
read_rtl -top $::env(DESIGN) {*}$read_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

synthesize -stages $out/stages {*}$::env(SYNTH_OPTIONS)
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/netlist.v
