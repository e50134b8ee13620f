source flow/icache/setup.tcl

read_db $build_dir/2_pdn.odb

# scan_en stays free here, so that repair buffers its tree for shift
set ::free_scan_controls 1
read_sdc $sdc_file
kit_settings
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M5 $route_adjustment
set_global_routing_layer_adjustment M6-M7 $long_route_adjustment

# synchronizer stages stay unbuffered
set synchronizer_nets {}
foreach pair [synchronizer_pairs] {
  foreach net [lindex $pair 2] {
    lappend synchronizer_nets [get_nets [$net getName]]
  }
}
set_dont_touch $synchronizer_nets

# every input but the clocks meets a buffer first, so that the port drives one pin and no long wire. The
# scan controls are free here, since buffer_ports skips inputs under case analysis.
buffer_ports -inputs
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend unbuffered [$bterm getName]
  }
}
puts "inputs without a port buffer: [llength $unbuffered] [lrange $unbuffered 0 9]"

# region members first
# The placer diverges on these regions beside the macros (GPL-0304, at a target density of zero), so a quick
# placement without them gives each member its height. The member then moves across into its region and stays
# there while everything else is placed around it.
global_placement -density 0.65 -overflow 0.3
foreach region [[ord::get_db_block] getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set index 0
  foreach inst [$region getRegionInsts] {
    set width [expr {[$box xMax] - [$box xMin] - [[$inst getMaster] getWidth]}]
    set spread [expr {fmod($index * 0.618034, 1.0)}]
    lassign [$inst getLocation] x y
    set y [expr {max([$box yMin], min($y, [$box yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation [expr {[$box xMin] + int($spread * $width)}] $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "region [$region getName]: $index cells moved in"
}

# each synchronizer's inverter and second stage stand beside its first stage
foreach pair [synchronizer_pairs] {
  lassign $pair first second nets
  lassign [$first getLocation] x y
  set x [expr {$x + [[$first getMaster] getWidth]}]
  foreach net [lrange $nets 1 end] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inverter [$iterm getInst]
        set status [$inverter getPlacementStatus]
        $inverter setPlacementStatus PLACED
        $inverter setLocation $x $y
        $inverter setPlacementStatus $status
        set x [expr {$x + [[$inverter getMaster] getWidth]}]
      }
    }
  }
  $second setPlacementStatus PLACED
  $second setLocation $x $y
  $second setPlacementStatus FIRM
}

# the placer's buffering on the long strip nets sets the placed slack, so it stays timing driven. Its second
# buffering pass comes at 40% overflow, and its step grows by at most 2% an iteration.
# It stops at 25% overflow and leaves the rest to legalization. The buffers of its timing passes belong in the
# blocked bands and channels, and past that point it diverges (GPL-0305) or rolls back to about 25% anyway.
#
# The clients' patch comparators meet on the spine's centreline, and stood at 77 to 78% density there after
# placement and 84 to 85% after the clock stage (top-be-04-spine-bands), against the target of 65%. A partial
# blockage takes 12% of the sites within 25 um of the centreline from the placer, which brought them to 64 to
# 69% after placement. Taking a fifth brought them to 63 to 65%, but the displaced logic overflowed the bands
# beside the overlay memories. The blockage is removed before legalization, which would otherwise keep those
# sites empty.
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of icache_bank]]
set spine_centre [um [expr {([[[lindex $banks 1] getBBox] xMax] + [[[lindex $banks 2] getBBox] xMin]) / 2}]]
set core [[ord::get_db_block] getCoreArea]
set centre_blockage [create_blockage -max_density 88 -region [list [expr {$spine_centre - 25}] [um [$core yMin]] \
  [expr {$spine_centre + 25}] [um [$core yMax]]]]
global_placement -timing_driven -timing_driven_net_reweight_overflow {64 40} -max_phi_coef 1.02 -overflow 0.25 \
  -density 0.65
odb::dbBlockage_destroy $centre_blockage

# each region's group keeps its members inside through legalization, and every other cell out
foreach region [[ord::get_db_block] getRegions] {
  set group [odb::dbGroup_create $region [$region getName]]
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
    $group addInst $inst
    $inst setPlacementStatus PLACED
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

# the stitch joins each second stage's scan input to its first stage's output, which odb refuses on a
# dont_touch net, so the nets are released for it
unset_dont_touch $synchronizer_nets
source $scan_dir/scan_stitch.tcl
set_dont_touch $synchronizer_nets

# each tie load gets a tie cell of its own. One TIEHI held the set pins of 13 reset stages along the whole
# strip, and its 500 um net read a 4 ns slew at sign-off.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set library [get_name [get_property [get_lib_cells [lindex [split $tie /] 0]] library]]
  repair_tie_fanout -separation 0.5 $library/$tie
}

# outputs that a bank pin drives get a buffer beside their port, as every other output has a cell driver
set core [[ord::get_db_block] getCoreArea]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set from_bank 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "icache_bank"} {
      set from_bank 1
    }
  }
  if {$from_bank} {
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {max([$core xMin] + 2000, min($x, [$core xMax] - 2000))}]
    set y [expr {max([$core yMin] + 2000, min($y, [$core yMax] - 2000))}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list [um $x] [um $y]] \
      -buffer_name output_$name -net_name output_${name}_net
    puts "output buffer for [$bterm getName]"
  }
}

# the second pass mends the wires that the first pass's moves off the macros stretched
pad_comparators
estimate_parasitics -placement
foreach pass {1 2} {
  repair_design -max_wire_length $max_wire_length
  clear_blocked
  detailed_placement
  estimate_parasitics -placement
}

# the long strip nets set the placed slack, so their drivers and repeaters are sized and buffered here, in
# functional mode. With scan_en free its fanout to every scan enable pin would be timed as a functional path.
set ::free_scan_controls 0
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup
clear_blocked
detailed_placement
check_placement -verbose
optimize_mirroring

# placed figures at the slow corner, in functional mode, banks by their placed timing view
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/3_place.timing.rpt
report_checks -path_delay max -fields {slew capacitance fanout} > $build_dir/3_place.path.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $build_dir/3_place.congestion.rpt

# slack with the wires on the layers that global routing gave them
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/3_place.groute_timing.rpt
