source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl
source $flow_dir/corners.tcl

open_stage_corners cts
set block [ord::get_db_block]
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

hold_clock_trunk

# global route
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_stage_timing
global_route -start_incremental
hold_clock_tree
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
release_clock_tree
pad_clock_cells
detailed_placement
check_placement
global_route -end_incremental

# antennas
repair_antennas_outside_clocks
check_placement

# diodes load nets that were already slow
estimate_parasitics -global_routing
hold_clock_tree
repair_limits
release_clock_tree
report_stage_timing

# detailed route, the clock trunk ahead of the signal nets
route_clock_trunk -bottom_routing_layer met1 -top_routing_layer $top_signal_layer
route_signals -output_drc $build_dir/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_signal_layer
check_antennas -report_file $build_dir/route_antenna.rpt

save_stage route
