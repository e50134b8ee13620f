source flow/icache_bank/setup.tcl

read_db $build_dir/5_route.odb

set ::clock_tree_built 1
set ::free_scan_controls 1
read_sdc $sdc_file
kit_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 $route_adjustment
set block [ord::get_db_block]

# pins of every net, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}

# extracted wires, read into each corner
proc extract_wires {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/5_eco.spef
  foreach corner $::corners {
    read_spef -corner [dict get $::corner_names $corner] $::build_dir/5_eco.spef
  }
}

define_process_corner -ext_model_index 0 X
extract_wires
set hold_margin [env_or HOLD_MARGIN 6]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators

if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  set before [net_pins $block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # repair on the extracted wires; only new cells move
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # reroute the nets whose pins changed
  set after [net_pins $block]
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "$changed nets rerouted"
  global_route -end_incremental -congestion_report_file $build_dir/5_eco.congestion.rpt
  detailed_route -output_drc $build_dir/5_eco.drc.rpt -droute_end_iter 64 -verbose 1

  extract_wires
  report_worst_slack -max
  report_worst_slack -min
}

write_db $build_dir/5_eco.odb
