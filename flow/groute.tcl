set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# the adjustments are set here, after placement, so that the placer never saw them
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_table groute_before "global route, before repair"

# repair on global routes
# limits keep a margin, since extracted slews came out up to 2% over the estimates of global routes
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
# hold repair puts weak delay cells on input nets, so limits are repaired once more behind it, and the buffers of that
# repair take back some of the delay, which a last hold repair restores (on the 82.5 and 100 MHz bases of the port
# repairs it left two ingress FIFO entries 0.003 and 0.015 ns short of hold at sign-off)
repair_design -slew_margin $hold_slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
# a full route again, since incremental updates after the hold buffers left a few edges over capacity
global_route -congestion_report_file $::env(REPORTS)/groute_congestion.rpt

# antennas
repair_antennas $diode_master -ratio_margin $antenna_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/groute_antennas.txt

# decoupling and fill cells in the free sites, before detailed routing, so that the router sees their rails;
# fill cells take the gaps of one and two sites that no decoupling cell fits
filler_placement -prefix FILLER_ [concat $decap_masters $fill_masters]
global_connect

estimate_parasitics -global_routing
timing_table groute "global route, after repair"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_design groute

write_db $::env(OUT).odb
