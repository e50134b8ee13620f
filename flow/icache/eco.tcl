source flow/icache/setup.tcl

read_db $build_dir/5_route.odb

# constraints with the scan controls held at 0 or free. A later read_sdc keeps an earlier read's case
# analysis, so freeing them also removes it.
# The extracted wires are read ahead of the SDC, whose port budgets count from the mean clock arrival on
# them, and again after it, since a load set after the parasitics is timed wrongly until they are read once more.
proc read_constraints {free} {
  if {[info exists ::spef_file]} {
    foreach corner $::corners {
      read_spef -corner [dict get $::corner_names $corner] $::spef_file
    }
  }
  set ::free_scan_controls $free
  read_sdc $::sdc_file
  if {$free} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  if {[info exists ::spef_file]} {
    foreach corner $::corners {
      read_spef -corner [dict get $::corner_names $corner] $::spef_file
    }
  }
}

# new cells placed inside a region (clock and hold buffers beside the region's registers) join its group, so
# that legalization keeps them there. The regions are a quarter full at most.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group ne ""} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        break
      }
    }
  }
}

# cells that repair puts over a macro, or inside a region that they do not belong to, move to the nearest free
# place. Repair puts repeaters on the straight line of a net, which may lie over the middle of a bank, and the
# legalizer would have to move them further than its limit.
proc clear_blocked {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.0]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] ""]
    }
  }
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
  set core [$block getCoreArea]
  set gap [ord::microns_to_dbu 0.5]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set width [$cell getDX]
    set height [$cell getDY]
    set blocking {}
    set inside 0
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 group
      if {$group ne "" && $group eq [$inst getGroup]} {
        continue
      }
      lappend blocking $keepout
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set xs [list [$cell xMin]]
    set ys [list [$cell yMin]]
    foreach keepout $blocking {
      lassign $keepout x0 y0 x1 y1
      lappend xs [expr {$x0 - $width - $gap}] [expr {$x1 + $gap}]
      lappend ys [expr {$y0 - $height - $gap}] [expr {$y1 + $gap}]
    }
    set best ""
    foreach x $xs {
      foreach y $ys {
        set distance [expr {abs($x - [$cell xMin]) + abs($y - [$cell yMin])}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
          continue
        }
        set free [expr {$x >= [$core xMin] && $x + $width <= [$core xMax] && $y >= [$core yMin] && $y + $height <= [$core yMax]}]
        foreach keepout $blocking {
          lassign $keepout bx0 by0 bx1 by1
          if {$x + $width > $bx0 && $x < $bx1 && $y + $height > $by0 && $y < $by1} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "clear: $moved cells moved off macros and out of foreign regions"
}

set ::clock_tree_built 1
read_constraints 0
kit_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 $route_adjustment
set_global_routing_layer_adjustment M6-M7 $long_route_adjustment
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
  set ::spef_file $::build_dir/5_eco.spef
  write_spef $::spef_file
  foreach corner $::corners {
    read_spef -corner [dict get $::corner_names $corner] $::spef_file
  }
}

define_process_corner -ext_model_index 0 X
extract_wires
set hold_margin [env_or HOLD_MARGIN 6]
read_constraints 0
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
read_constraints 1
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps in functional mode, hold %.1f ps with the scan controls free" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators

if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  set before [net_pins $block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # repair on the extracted wires; only new cells move. Setup keeps a margin, because the new cells' nets
  # have no extracted wires here and are timed short.
  global_route -start_incremental

  # inside an incremental route on a routed database repair_design can stop with RSZ-0074, and the
  # timing repair then goes on without it
  if {[catch {repair_design} message]} {
    puts "repair_design stopped: $message"
  }
  read_constraints 0
  repair_timing -setup -repair_tns 100 -setup_margin [env_or ECO_SETUP_MARGIN 15]
  read_constraints 1
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  join_regions
  clear_blocked
  detailed_placement -max_displacement {500 200}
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
  # the placement's congestion is still there, and without -allow_congestion the incremental route stops on it
  global_route -end_incremental -allow_congestion -congestion_iterations 3 \
    -congestion_report_file $build_dir/5_eco.congestion.rpt

  # a pin with a single access point stops the router (DRT-1231) when a worker's box takes in the pin but
  # not that point. the nets of that cell then lose their wires too and the route runs again, at most twice,
  # since a full reroute of the top takes hours. the route stage leaves markers in the congested band,
  # which each iteration here works on again, so it stops after as many iterations as the route stage.
  set stops 0
  while {[catch {tee -variable route_log [list detailed_route -output_drc $build_dir/5_eco.drc.rpt -droute_end_iter [env_or ROUTE_ITERATIONS 6] -verbose 1]}]} {
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]]
    puts "detailed route stopped on pins without access: $pins"
    incr stops
    if {$stops > 2 || [llength $pins] == 0} {
      error "detailed route of the ECO stopped $stops times"
    }
    foreach pin $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

  extract_wires
  read_constraints 1
  report_worst_slack -min
  read_constraints 0
  report_worst_slack -max
}

write_db $build_dir/5_eco.odb
