source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] report.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock trees
# the skew bound keeps the builder from spending skew on data paths, and the leaf clusters set how many buffers the
# free clock drives (flow/settings.tcl)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$clock_tree_wires eq "nominal"} {
  source $::env(TREE_WIRES)
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# repairs after the tree: on the wire values that the tree was built on, or on each corner's own values
if {$clock_tree_wires eq "nominal" && $cts_repair_wires eq "corner"} {
  corner_wire_values
}

# port budgets against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# repair at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_table cts "after the clock tree, placement estimates"
sram_clock_table cts core_clk
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_design cts

write_db $::env(OUT).odb
