source flow/icache/setup.tcl
source flow/icache/eco_route.tcl

# one round of repair: it reads the routed database of the stage before it (the route stage for the first round,
# the round before for each later one) with that database's router markers, and writes TARGET.repair.odb, which
# eco_detail.tcl routes. Later rounds add fixes that the first one lacks (see the ECO rounds in top_backend.mk).
set source [env_or ECO_SOURCE 5_route]
set target [env_or ECO_TARGET 5_eco]
set round [env_or ECO_ROUND 1]
puts "eco round $round: $source to $target"
read_db $build_dir/$source.odb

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

# the same cell in another threshold flavour has the same pins, so only a change of base cell moves pins
proc base_cell {master} {
  regsub {_ASAP7_75t_\w+$} $master ""
}

extract_wires $build_dir/$source.odb $build_dir/$source.spef
set hold_margin [env_or HOLD_MARGIN 6]
read_constraints 0
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
read_constraints 1
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps in functional mode, hold %.1f ps with the scan controls free" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators

# clock pins whose slew on the extracted wires is over the limit at the slow corner, which bounds it at the
# typical one from above. The tree's drivers of those pins get twice the drive: on top-be-07-long-wires four
# pins of one leaf net read 115 ps at the typical corner against 60.
set clock_slew_limit [env_or ECO_CLOCK_SLEW 60]
set slow_clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_clock_nets [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$iterm getName /]]
        if {[get_property $pin slew_max] > $clock_slew_limit} {
          dict set slow_clock_nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
}
set clock_drivers {}
dict for {name net} $slow_clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_drivers [$iterm getInst]
    }
  }
}
puts "[dict size $slow_clock_nets] clock nets with pins over $clock_slew_limit ps at SS, [llength $clock_drivers] buffers\
  to strengthen"

# from the second round on, flops whose output slew is over the kit's 320 ps on the extracted wires, less a
# margin, are sized up, since repair_design leaves them: on top-be-08-routed-eco a patch register's output read 0.46 ns
set slow_flops {}
if {$round >= 2} {
  foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
      set pin [get_pins [[$inst findITerm QN] getName /]]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 280} {
        lappend slow_flops $inst
      }
    }
  }
  puts "[llength $slow_flops] flops over 280 ps of output slew at SS to size up"
}

# nets with router markers left by the route stage lose their wires, so that the router starts them afresh
lassign [read_markers $build_dir/$source.drc.rpt] marked_nets marker_boxes
puts "$source: [llength $marker_boxes] router markers on [llength $marked_nets] nets"

set before [net_pins $block]
set places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair on the extracted wires; only new and resized cells move. Setup keeps a margin, because the new cells'
# nets have no extracted wires here and are timed short.
global_route -start_incremental
foreach inst $slow_flops {
  $inst swapMaster [[ord::get_db] findMaster [string map {SDFHx1 SDFHx3} [[$inst getMaster] getName]]]
}
foreach inst $clock_drivers {
  set stronger [stronger_master [[$inst getMaster] getName]]
  puts "clock driver [$inst getName]: [[$inst getMaster] getName] to $stronger"
  $inst swapMaster [[ord::get_db] findMaster $stronger]
}

# inside an incremental route on a routed database repair_design can stop with RSZ-0074, and the
# timing repair then goes on without it
if {[catch {repair_design} message]} {
  puts "repair_design stopped: $message"
}
read_constraints 0
repair_timing -setup -repair_tns 100 -setup_margin [env_or ECO_SETUP_MARGIN 15]
read_constraints 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# legalize new and resized cells around the rest
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [base_cell [dict get $masters $name]] ne [base_cell [[$inst getMaster] getName]]} {
    dict set resized $name 1
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
join_regions
clear_blocked
detailed_placement -max_displacement {500 200}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed or moved lose their wires, and so do those whose low wiring crosses a new or moved
# cell, and those with the route stage's markers
set after [net_pins $block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] || [dict exists $resized $name]} {
    lappend cells $inst
  }
}
set moved [dict create]
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set moved [[$iterm getNet] getName] 1
    }
  }
}
foreach name $marked_nets {
  dict set moved $name 1
}
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] || [dict exists $moved $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set crossing [clear_over_cells $cells]
puts "$changed nets to route again for [llength $cells] new, moved or resized cells and the route stage's markers,\
  and [llength $crossing] nets that cross those cells"
# the placement's congestion is still there, and without -allow_congestion the incremental route stops on it
global_route -end_incremental -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $build_dir/$target.congestion.rpt

write_db $build_dir/$target.repair.odb
