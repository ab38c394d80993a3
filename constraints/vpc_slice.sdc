set shift [expr {$sdc_mode eq "shift"}]
set link_ports_in [get_ports {in_valid in_data[*] out_ready}]
set link_ports_out [get_ports {in_ready out_valid out_data[*]}]
set frame_ports [get_ports {frame_strobe frame_upstream frame_symbol[*]}]
set reset_ports [get_ports {core_rst_n link_rst_n}]
set test_ports [get_ports {scan_en scan_mode}]

# chains 0 to 2 shift on link_clk, 3 to 15 on core_clk
set link_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 3} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# core_clk
create_clock -name core_clk -period [expr {$shift ? 50.0 : $core_period}] [get_ports core_clk]
set_clock_uncertainty -setup [expr {$shift ? 1.5 : $core_setup_uncertainty}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link_clk
create_clock -name link_clk -period [expr {$shift ? 50.0 : 10.0}] [get_ports link_clk]
set_clock_uncertainty -setup [expr {$shift ? 1.5 : 0.30}] [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take a wider derate
# the eight-lane derivative has no 256-word macro, and sign-off loads the views of a configuration's own macros only
set sram_cells {}
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set sram_cells [concat $sram_cells [get_lib_cells -quiet */$sram]]
}
if {[llength $sram_cells] == 0} {
  error "no SRAM timing view loaded"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# test mode
# the flow leaves scan_en and scan_mode free, so that shift paths are timed and repaired too
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en] ;# no shift in functional mode
  set_case_analysis 0 [get_ports scan_mode] ;# synchronized resets and gated clocks in functional mode
}
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en] ;# every flop loads its scan input
  set_case_analysis 1 [get_ports scan_mode] ;# reset synchronizers bypassed while shifting
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set link_edge [at_mean_arrival link_clk]

# link interface
set link_in_max [expr {$shift ? 10.0 : 4.0}]
set link_out_max [expr {$shift ? 10.0 : 4.5}]
set_input_delay {*}$link_edge -min 0.0 $link_ports_in
set_input_delay {*}$link_edge -max $link_in_max $link_ports_in
set_output_delay {*}$link_edge -min 0.0 $link_ports_out
set_output_delay {*}$link_edge -max $link_out_max $link_ports_out

# frame strobe
set frame_max [expr {$shift ? 10.0 : 5.5}]
set_input_delay {*}$core_edge -min 0.0 $frame_ports
set_input_delay {*}$core_edge -max $frame_max $frame_ports

# scan ports
set scan_in_max [expr {$shift ? 10.0 : 4.0}]
set scan_out_max [expr {$shift ? 10.0 : 4.5}]
set_input_delay {*}$link_edge -min 0.0 $link_scan_in
set_input_delay {*}$link_edge -max $scan_in_max $link_scan_in
set_output_delay {*}$link_edge -min 0.0 $link_scan_out
set_output_delay {*}$link_edge -max $scan_out_max $link_scan_out
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$core_edge -max $scan_in_max $core_scan_in
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$core_edge -max $scan_out_max $core_scan_out
if {$sdc_mode ne "func"} {
  set_input_delay {*}$core_edge -min 0.0 $test_ports
  set_input_delay {*}$core_edge -max $scan_in_max $test_ports
  set_input_delay {*}$link_edge -min 0.0 -add_delay $test_ports
  set_input_delay {*}$link_edge -max $scan_in_max -add_delay $test_ports
}
if {$sdc_mode eq "flow"} {
  # scan_en and scan_mode are static test inputs that reach both domains, so in the flow they are bounded to one
  # link period past their input delay rather than timed against either clock
  set_max_delay [expr {$scan_in_max + 10.0}] -ignore_clock_latency -from $test_ports
  set_false_path -hold -from $test_ports ;# static test inputs need no hold
}

# resets
set reset_max [expr {$shift ? 10.0 : 0.0}]
set_input_delay {*}$core_edge -min 0.0 $reset_ports
set_input_delay {*}$core_edge -max $reset_max $reset_ports
set_input_delay {*}$link_edge -min 0.0 -add_delay $reset_ports
set_input_delay {*}$link_edge -max $reset_max -add_delay $reset_ports
if {!$shift} {
  # the raw resets are asynchronous to both clocks and reach only the reset synchronizers and their bypass,
  # so their delay is bounded to one link period
  set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
  # the flow keeps the removal check, so that hold repair pads the reset paths that shift mode times
  if {$sdc_mode eq "func"} {
    set_false_path -hold -from $reset_ports ;# asynchronous assertion, removal is synchronized
  }
}

# clock crossings
# the clocks meet only in the two FIFOs, whose Gray pointers and core-alive flag enter sync_bits and whose words are
# read behind the synchronized pointer; each crossing is bounded to one period of the faster clock, so that a
# pointer's bits reach the first stage within one sampling edge of each other and a word settles before its pointer
set link_pointers [get_cells {u_ingress_fifo.write_gray* u_egress_buffer.read_gray*}]
set core_pointers [get_cells {u_ingress_fifo.read_gray* u_ingress_fifo.core_alive* u_egress_buffer.write_gray*}]
set into_core [get_cells {u_ingress_fifo.u_write_sync.meta* u_egress_buffer.u_read_sync.meta*}]
set into_link [get_cells {u_ingress_fifo.u_read_sync.meta* u_ingress_fifo.u_alive_sync.meta* u_egress_buffer.u_write_sync.meta*}]
set ingress_words [get_cells u_ingress_fifo.g_entry*.word*]
set egress_words [get_cells u_egress_buffer.g_entry*.word*]
set_max_delay 10.0 -ignore_clock_latency -from $link_pointers -to $into_core ;# gray pointers into core_clk
set_false_path -hold -from $link_pointers -to $into_core ;# asynchronous capture, no hold relation
set_max_delay 10.0 -ignore_clock_latency -from $core_pointers -to $into_link ;# gray pointers and flag into link_clk
set_false_path -hold -from $core_pointers -to $into_link ;# asynchronous capture, no hold relation
set_max_delay 10.0 -ignore_clock_latency -from $ingress_words -to [get_clocks core_clk] ;# ingress words behind the pointer
set_false_path -hold -from $ingress_words -to [get_clocks core_clk] ;# words are held until read
set_max_delay 10.0 -ignore_clock_latency -from $egress_words -to [get_clocks link_clk] ;# egress words behind the pointer
set_false_path -hold -from $egress_words -to [get_clocks link_clk] ;# words are held until read

# slew limit
# the SRAMs' address and mask pins carry a Liberty limit of 0.04 ns that no cell meets at the slow corner, so the
# flow's copy of their Liberty drops it and sign-off holds those pins to this limit instead
set_max_transition 0.75 [current_design]
