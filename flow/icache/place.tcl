source flow/icache/setup.tcl

read_db $build_dir/2_pdn.odb

# scan_en stays free here, so that repair buffers its tree for shift
set ::free_scan_controls 1
read_sdc $sdc_file
kit_settings
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment

# the placer's buffering on the long strip nets sets the placed slack, so it stays timing driven. Its second
# buffering pass comes at 40% overflow, and its step grows by at most 2% an iteration.
# It stops at 25% overflow and leaves the rest to legalization. The buffers of its timing passes belong in the
# blocked bands and channels, and past that point it diverges (GPL-0305) or rolls back to about 25% anyway.
global_placement -timing_driven -timing_driven_net_reweight_overflow {64 40} -max_phi_coef 1.02 -overflow 0.25 \
  -density 0.65

source $scan_dir/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring

# placed figures at the slow corner, in functional mode, banks by their placed timing view
set ::free_scan_controls 0
read_sdc $sdc_file
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/3_place.timing.rpt
report_checks -path_delay max -fields {slew capacitance fanout} > $build_dir/3_place.path.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $build_dir/3_place.congestion.rpt
