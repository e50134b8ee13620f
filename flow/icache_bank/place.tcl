source flow/icache_bank/setup.tcl

read_db $build_dir/2_pdn.odb

# scan_en stays free here, so that repair buffers its tree for shift
set ::free_scan_controls 1
read_sdc $sdc_file
kit_settings
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 $route_adjustment

# the inputs' hold buffers come with the tree and stand next to their pins, in the rows under the north
# edge. where the data memory closes that edge's east end, they left no room for the router, so global
# placement keeps those rows half empty.
set block [ord::get_db_block]
set core [$block getCoreArea]
set logic_west 0
set logic_east [$core xMax]
foreach inst [$block getInsts] {
  if {[string match "g_data_ram*" [$inst getName]]} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set logic_west [$box xMax]
    } else {
      set logic_east [$box xMin]
    }
  }
}
set pin_band [odb::dbBlockage_create $block $logic_west [expr {[$core yMax] - [ord::microns_to_dbu 4.32]}] \
  $logic_east [$core yMax]]
$pin_band setMaxDensity 50

global_placement -timing_driven -routability_driven -density 0.62
odb::dbBlockage_destroy $pin_band

# chains are stitched by location once cells have their places
source $scan_dir/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring

# placed figures at the slow corner, in functional mode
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
