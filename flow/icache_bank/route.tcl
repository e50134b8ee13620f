source flow/icache_bank/setup.tcl

read_db $build_dir/4_cts.odb

set ::clock_tree_built 1
set ::free_scan_controls 1
read_sdc $sdc_file
kit_settings
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 $route_adjustment
global_route -congestion_iterations 30 -congestion_report_file $build_dir/5_route.congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
set hold_margin [env_or HOLD_MARGIN 6]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# cells that legalization moves get new guides
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/5_route.incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# the kit has no antenna rules, so this only confirms that nothing needs a diode
check_antennas

write_db $build_dir/5_groute.odb

# detailed route
detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $build_dir/5_route.odb
