source flow/icache/setup.tcl
source scripts/clock_targets.tcl

read_db $build_dir/3_place.odb

# constraints with the scan controls held at 0 or free. A later read_sdc keeps an earlier read's case
# analysis, so freeing them also removes it.
proc read_constraints {free} {
  set ::free_scan_controls $free
  read_sdc $::sdc_file
  if {$free} {
    unset_case_analysis [get_ports {scan_en test_mode}]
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

read_constraints 1
kit_settings
pad_comparators

# clock wires are estimated as M7. On the grid of top-be-04-spine-bands its routed trunk and H-tree crossed the
# banks on the upper layers, and its extracted wires put the bank pins at 252.4 to 274.4 ps (mean 264.4) and
# the taps at 191.2 to 333.4 ps. This estimate puts the same tree at 260.4 to 264.4 ps and its taps within
# 12 ps of the extracted arrivals; the earlier 20 ohm and 0.18 fF a micron, fitted to the grid of
# top-be-03-outline, read 308.5 to 314.1 ps at the bank pins and the east tap 67 ps late.
set_wire_rc -clock -layer M7
set block [ord::get_db_block]

# bank flops arrive at the bank latency plus the bank's own tree, whose range the SS view gives in the
# clock-tree-path arcs of its clk pin. The top's registers are delayed to the middle of that range.
set view_file [open [lindex [dict get $extra_libs SS] 0]]
set view [read $view_file]
close $view_file
set bank_tree {}
set pattern {pin\("clk"\).*?ARC;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
foreach arc {min_clock_tree_path max_clock_tree_path} {
  if {![regexp [string map [list ARC $arc] $pattern] $view -> time]} {
    error "the bank's SS view gives no $arc arc on clk"
  }
  lappend bank_tree $time
}
if {[lindex $bank_tree 0] <= 0} {
  error "the bank's SS view was written with ideal clocks, so it gives no tree to balance against"
}
set bank_insertion [expr {([lindex $bank_tree 0] + [lindex $bank_tree 1]) / 2}]
puts [format "bank tree %.1f to %.1f ps at SS" {*}$bank_tree]
set bank_target [dict get $declared_bank_latency SS]

# Offsets of the routed strip against this stage's estimate (clock wires as M7), read per sink at SS on the
# extraction of top-be-10-eco-rounds (top-be-11-grid-and-gap): the bank pins arrived 23 ps after the estimate on
# average and the top's flops and SRAMs 39 ps after it, and flat timing put the banks' own sinks 32 ps after the
# range that their SS view gives. The estimate keeps M7, whose error scatters least.
set routed_offset_banks 23.0
set routed_offset_registers 39.0
set flat_offset_bank_tree 32.0
# the bank pins aim 10 ps before the declared latency once routed, so that the latest bank stays inside the
# 25 ps match and its latest sink under the insertion limit
set bank_goal [expr {$bank_target - 10}]

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

# one clock buffer at x y (dbu), fed by net feed; returns the net that it drives
proc add_buffer {name cell feed x y} {
  set buffer [odb::dbInst_create $::block [master $cell] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock pins of flops, memories and banks below a net, through buffers, inverters and, unless told
# otherwise, clock gates
proc sinks_below {net {through_gates 1}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell] && !$through_gates} {
        continue
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# latest arrival at SS (the session's late corner), in ps, of each clock pin below a net
proc arrivals_below {net {through_gates 1}} {
  set times {}
  foreach iterm [sinks_below $net $through_gates] {
    if {[dict exists $::sta_pins $iterm]} {
      lappend times [get_property [dict get $::sta_pins $iterm] arrival_max_rise]
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# a delay chain of count buffers between feed and the input pin load, replacing the chain of that name
proc set_chain {name feed load count x y} {
  $load disconnect
  foreach inst [$::block getInsts] {
    if {[string match ${name}_delay_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  set net $feed
  for {set i 0} {$i < $count} {incr i} {
    set net [add_buffer ${name}_delay_$i $::delay_cell $net $x $y]
  }
  $load connect $net
}

# floorplan by query
set banks [insts_of icache_bank]
set boxes [lmap bank $banks {$bank getBBox}]
set core [$block getCoreArea]
set port_box [[$block findBTerm clk] getBBox]
set centre_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set channel [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]
set west_end [expr {([$core xMin] + [[lindex $boxes 0] xMin]) / 2}]
set west_channel [expr {([[lindex $boxes 0] xMax] + [[lindex $boxes 1] xMin]) / 2}]
set inner_west [expr {[[lindex $boxes 1] xMax] + $channel / 2}]
set spine_centre [expr {([[lindex $boxes 1] xMax] + [[lindex $boxes 2] xMin]) / 2}]
set inner_east [expr {[[lindex $boxes 2] xMin] - $channel / 2}]
set east_channel [expr {([[lindex $boxes 2] xMax] + [[lindex $boxes 3] xMin]) / 2}]
set east_end [expr {([[lindex $boxes 3] xMax] + [$core xMax]) / 2}]
puts [format "clock tree: port at y %.3f, west end %.3f, channels %.3f %.3f, spine %.3f, channels %.3f %.3f, east end %.3f" \
  [um $centre_y] [um $west_end] [um $west_channel] [um $inner_west] [um $spine_centre] [um $inner_east] \
  [um $east_channel] [um $east_end]]

# tap nearest to a cell, by x alone, since the taps stand on the centreline
set tap_x [dict create west $west_end inner_west $inner_west spine $spine_centre inner_east $inner_east east $east_end]
proc nearest_tap {inst} {
  set x [lindex [$inst getLocation] 0]
  set nearest west
  dict for {tap position} $::tap_x {
    if {abs($x - $position) < abs($x - [dict get $::tap_x $nearest])} {
      set nearest $tap
    }
  }
  return $nearest
}

# clock gates beside their registers
# a gate whose registers lie near two taps is cloned, one gate a tap, and a gate with more than 80 registers
# is cloned until each copy has at most 80, split by halves along the wider spread of its registers. Every gate
# then moves to the centre of its registers. A gate far from them would get a long tree of its own, and a gate
# of 317 registers got one 80 ps later than the taps' target on the routed strip (top-be-03-outline).
set gate_fanout 80
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}
set cloned 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [nearest_tap [$iterm getInst]] $iterm
    }
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {tap sinks} $groups {list $tap [llength $sinks]}]]] 0]
  dict for {tap sinks} $groups {
    set part 0
    foreach chunk [split_sinks $sinks $gate_fanout] {
      set gate $inst
      if {$tap ne $largest || $part > 0} {
        set suffix [expr {$part > 0 ? "${tap}_$part" : $tap}]
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$suffix]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block [$gated getName]_$suffix]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach iterm $chunk {
          $iterm disconnect
          $iterm connect $net
        }
        incr cloned
      }
      set xs [lmap iterm $chunk {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $chunk {lindex [[$iterm getInst] getLocation] 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      lassign [$gate getLocation] gate_x gate_y
      if {$gate ne $inst || abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu 20]} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr moved
      }
      incr part
    }
  }
}
puts "$cloned clock gates cloned for a second tap or a share of 80 registers, $moved moved to the centre of their registers"

# each clone's scan-enable pin hangs on the branch of scan_en that placement buffered for the gate it came from,
# and the clones' branches read 0.69 ns of slew at sign-off (top-be-04-spine-bands). With the scan controls
# free, repair buffers those branches again; the clock nets are still ideal here and stay untouched.
estimate_parasitics -placement
repair_design

# legalization may move a cell further than its default 27 um, since the bands beside the regions are full
join_regions
clear_blocked
detailed_placement -max_displacement {500 200}

# sinks off the port net
# the bank pins go to the H-tree, the memory pins wait for the register tree, and the
# flops and clock gates go to the tap nearest to them
set clock_net [$block findNet clk]
set bank_pins [lmap bank $banks {$bank findITerm clk}]
foreach iterm $bank_pins {
  $iterm disconnect
}
set memory_pins {}
set tap_sinks [dict create west {} inner_west {} spine {} inner_east {} east {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {$cell eq "icache_bank"} {
    continue
  } elseif {[[$inst getMaster] isBlock]} {
    lappend memory_pins $iterm
  } else {
    set nearest [nearest_tap $inst]
    dict lappend tap_sinks $nearest $iterm
  }
  $iterm disconnect
}
puts "[llength $bank_pins] bank clock pins, [llength $memory_pins] memory clock pins taken off the port net"
foreach tap {west inner_west spine inner_east east} {
  puts "$tap tap: [llength [dict get $tap_sinks $tap]] flops and clock gates"
}

# trunk along the centreline to the spine
# buffers stand only in the west end, the channels and the spine, and the wires between them cross the banks on M6
# they are SLVT, because the path to the east bank is some 610 um long and LVT stages alone cost about 40 ps
# more than the declared latency
set trunk_cell BUFx16f_ASAP7_75t_SL
set delay_cell BUFx4_ASAP7_75t_L
set west_net [add_buffer clk_trunk_west $trunk_cell $clock_net $west_end $centre_y]
set net [add_buffer clk_trunk_channel $trunk_cell $west_net $west_channel $centre_y]
set net [add_buffer clk_trunk_inner $trunk_cell $net $inner_west $centre_y]
set root_net [add_buffer clk_htree_root $trunk_cell $net $spine_centre $centre_y]

# H-tree from the spine's centre to the two outer channels and on to each bank's clock pin
# each branch climbs its channel to the band on the side of the bank pins, where one buffer drives both pins.
# The four branches are equal because the banks are mirrored about the spine.
foreach side {west east} inner [list $inner_west $inner_east] outer [list $west_channel $east_channel] \
    pair [list [lrange $bank_pins 0 1] [lrange $bank_pins 2 3]] {
  set inner_net($side) [add_buffer clk_htree_inner_$side $trunk_cell $root_net $inner $centre_y]
  set channel_net [add_buffer clk_htree_channel_$side $trunk_cell $inner_net($side) $outer $centre_y]
  set pin_y [lindex [[lindex $pair 0] getAvgXY] 2]
  set bank_box [[[lindex $pair 0] getInst] getBBox]
  if {$pin_y > ([$bank_box yMin] + [$bank_box yMax]) / 2} {
    set band_y [expr {([$bank_box yMax] + [$core yMax]) / 2}]
  } else {
    set band_y [expr {([$bank_box yMin] + [$core yMin]) / 2}]
  }
  set band_net [add_buffer clk_htree_band_$side BUFx24_ASAP7_75t_SL $channel_net $outer $band_y]
  foreach iterm $pair {
    $iterm connect $band_net
  }
}

# taps for the top's registers: the west end from the trunk, the spine from the H-tree root, the channels
# beside the spine from the inner branch buffers, and the east end from the east branch beside its channel
# buffer. A feed buffer keeps each tap's load off the tree, and a delay chain beside the tap, sized below, sets
# the tap's arrival. With one tap for the spine and the bands beside it, the tree builder's leaves spread over
# 64 ps, the latest in the north band over u_bank1.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_y [expr {$centre_y + 4 * $row_height}]
set chain_y [expr {$centre_y - 8 * $row_height}]
set tap_feed_x [dict create west $west_end inner_west $inner_west spine $spine_centre inner_east $inner_east east $east_channel]
foreach tap {west inner_west spine inner_east east} \
    feed [list $west_net $inner_net(west) $root_net $inner_net(east) $inner_net(east)] {
  dict set tap_feed $tap [add_buffer clk_tap_${tap}_feed $trunk_cell $feed [dict get $tap_feed_x $tap] $chain_y]
  set net [add_buffer clk_tap_$tap $trunk_cell [dict get $tap_feed $tap] [dict get $tap_x $tap] $tap_y]
  dict set tap_net $tap $net
  foreach iterm [dict get $tap_sinks $tap] {
    $iterm connect $net
  }
}
global_connect

# the tree builder would otherwise move the tap buffers towards their sinks
join_regions
clear_blocked
detailed_placement -max_displacement {500 200}
foreach buffer [$block getInsts] {
  if {[string match clk_* [$buffer getName]]} {
    $buffer setPlacementStatus FIRM
  }
}

# leaf trees below the taps and the clock gates, and the fabric clock's own tree in the west end
set leaf_nets [list ahb_hclk]
foreach tap {west inner_west spine inner_east east} {
  lappend leaf_nets [[dict get $tap_net $tap] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend leaf_nets [$gated getName]
    }
  }
}
# clusters of 20 registers within 25 um, since on the routed wires (20 ohm a micron at the leaves) a buffer driving 30
# registers over 60 um left leaf slews of 80 to 120 ps at SS
puts "[llength $leaf_nets] nets get a leaf tree"
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25

# the tree builder's upper levels join clusters across a bank: below the tap beside u_bank1 one net reached
# sinks in both bands over 190 um, and its sinks read up to 131.7 ps of slew at TT on the extracted wires against
# 60 ps, with 14 more pins over on three other nets of 65 to 77 um and on gated leaves of 54 um
# (top-be-06-wide-spine). The sinks of each net below a tree buffer that spread over more than 50 um
# (half-perimeter) are split by halves along their wider spread until each part spans 40 um at most. The buffer
# moves to the centre of its largest part, and each other part gets a copy of it at its own centre, fed from the
# same net, so that no sink gets a stage more. A buffer of its own for each part, below the first, put the
# latest sink 80 ps later on the global-route wires (698.9 against 618.2 ps unsplit); the copies put it at
# 634.9 ps there, and the flops at 501.4 to 561.5 ps on this stage's estimate (512.1 to 565.4 unsplit).
proc sink_span {sinks} {
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_by_span {sinks limit} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  return [concat [split_by_span $low $limit] [split_by_span $high $limit]]
}
proc part_centre {part} {
  set xs [lmap iterm $part {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $part {lindex [$iterm getAvgXY] 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set split_nets 0
set clones 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] < 2 || [sink_span $sinks] <= [ord::microns_to_dbu [env_or CLOCK_SPLIT_SPAN 50]]} {
    continue
  }
  set buffer [$driver getInst]
  set feed [[$buffer findITerm A] getNet]
  set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
    [split_by_span $sinks [ord::microns_to_dbu 40]]]
  $buffer setLocation {*}[part_centre [lindex $parts 0]]
  foreach part [lrange $parts 1 end] {
    foreach iterm $part {
      $iterm disconnect
    }
    set part_net [add_buffer clk_clone_$clones [[$buffer getMaster] getName] $feed {*}[part_centre $part]]
    foreach iterm $part {
      $iterm connect $part_net
    }
    incr clones
  }
  incr split_nets
}
puts "$split_nets clock nets over 50 um split by $clones copies of their buffers"

# memories on the register tree
# each memory gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the ungated spine tree, so that it sees about the arrival of the flops there
set leaf_buffers {}
foreach iterm [sinks_below [dict get $tap_net spine] 0] {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]] && [lsearch -exact $leaf_buffers $driver] < 0} {
    lappend leaf_buffers $driver
  }
}
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e30
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name [string map {. _ [ _ ] _ \\ {}} [$memory getName]]
  $iterm connect [add_buffer clkbuf_$name [[$nearest getMaster] getName] $feed $x $y]
  puts [format "%s clock from %s, %.1f um from its leaf buffer" [$memory getName] [$feed getName] [um $nearest_distance]]
}
global_connect

# sink pins as the timer names them
set_propagated_clock [all_clocks]
set sta_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins u_bank*/clk]] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}

# bank latency to its declared figure by a chain at the root, then each tap to the register target by a chain
# of its own. Each round re-estimates the wires and takes the stage delay from the last change.
proc tune_chain {name feed load x y target measure} {
  set count [expr {[dict exists $::chain_length $name] ? [dict get $::chain_length $name] : 0}]
  set stage_delay 25.0
  set previous {}
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set arrival [{*}$measure]
    if {$previous ne "" && $count != [lindex $previous 0]} {
      set measured [expr {($arrival - [lindex $previous 1]) / ($count - [lindex $previous 0])}]
      set stage_delay [expr {min(40.0, max(8.0, $measured))}]
    }
    set steps [expr {round(($target - $arrival) / $stage_delay)}]
    puts [format "%s: %d stages, %.1f ps against %.0f ps, stage %.1f ps" $name $count $arrival $target $stage_delay]
    if {$count + $steps < 0} {
      set steps [expr {-$count}]
    }
    if {$steps == 0} {
      break
    }
    set previous [list $count $arrival]
    incr count $steps
    set_chain $name $feed $load $count $x $y
    dict set ::chain_length $name $count
  }
}
set chain_length [dict create]

proc bank_latency {} {
  return [mean [lmap iterm $::bank_pins {get_property [dict get $::sta_pins $iterm] arrival_max_rise}]]
}

tune_chain clk_root $clock_net [[$block findInst clk_trunk_west] findITerm A] $west_end \
  [expr {$centre_y - 4 * $row_height}] [expr {$bank_goal - $routed_offset_banks}] bank_latency
# the top's registers aim at the banks' mean sink once routed: the bank pins' routed arrival, the view's mid-range
# and the flat offset, less the registers' own routed offset
set register_target [expr {max($bank_goal, [bank_latency] + $routed_offset_banks) + $bank_insertion \
  + $flat_offset_bank_tree - $routed_offset_registers}]
# each tap is tuned so that its latest group, a gated tree or the tap's own registers, arrives at the target,
# and the earlier groups are then delayed up to it. Tuned to the mean of all its registers, the spine's gated
# trees of 79 registers stood 60 ps after the target.
proc latest_group {net} {
  set latest [mean [arrivals_below $net 0]]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set times [arrivals_below [[$inst findITerm GCLK] getNet]]
        if {[llength $times] > 0} {
          set latest [expr {max($latest, [mean $times])}]
        }
      } elseif {[regexp {^(BUF|INV)} $cell]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $latest
}
# a tap whose latest group arrives after the target without any chain cannot be made earlier, so the target
# rises to it and the other taps are delayed to match
estimate_parasitics -placement
foreach tap {west inner_west spine inner_east east} {
  set unchained [latest_group [dict get $tap_net $tap]]
  puts [format "tap %s: latest group %.1f ps unchained" $tap $unchained]
  set register_target [expr {max($register_target, $unchained)}]
}
puts [format "register target %.1f ps, bank pins %.1f ps (estimates)" $register_target [bank_latency]]
proc tune_taps {} {
  foreach tap {west inner_west spine inner_east east} {
    tune_chain clk_tap_$tap [dict get $::tap_feed $tap] [[$::block findInst clk_tap_$tap] findITerm A] \
      [dict get $::tap_x $tap] $::chain_y $::register_target [list latest_group [dict get $::tap_net $tap]]
  }
}
tune_taps

# every gated tree, and the plain tree of each tap, that arrives early gets a chain ahead of its gate or
# branch buffer, because the tree builder balances neither against the other. The taps stay as tuned, since
# their latest group is not delayed.
set group_index 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend groups [list [$inst findITerm CLK] [arrivals_below [[$inst findITerm GCLK] getNet]]]
    }
  }
  foreach tap {west inner_west spine inner_east east} {
    foreach iterm [[dict get $tap_net $tap] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend groups [list $iterm [arrivals_below [[output_iterm [$iterm getInst]] getNet] 0]]
      }
    }
  }
  set delayed 0
  foreach group $groups {
    lassign $group iterm times
    if {[llength $times] == 0} {
      continue
    }
    set count [expr {round(($register_target - [mean $times]) / 25.0)}]
    if {$count > 0} {
      lassign [[$iterm getInst] getLocation] x y
      set_chain clk_group_$group_index [$iterm getNet] $iterm $count $x $y
      incr group_index
      incr delayed
    }
  }
  puts "round $round: $delayed early trees delayed"
}
join_regions
clear_blocked
detailed_placement -max_displacement {500 200}
foreach buffer [$block getInsts] {
  if {[string match clk_* [$buffer getName]]} {
    $buffer setPlacementStatus FIRM
  }
}

# bank latency, insertion of the top's flops and memories, and hold-buffer share. With both corners loaded,
# the latest arrival is the slow corner's and the earliest the fast corner's, each with its derate.
proc report_clock {label} {
  estimate_parasitics -placement
  set bank_slow {}
  set bank_fast {}
  foreach iterm $::bank_pins {
    set pin [dict get $::sta_pins $iterm]
    lappend bank_slow [format %.1f [get_property $pin arrival_max_rise]]
    lappend bank_fast [format %.1f [get_property $pin arrival_min_rise]]
  }
  puts "$label: bank pins at SS (late) $bank_slow ps, at FF (early) $bank_fast ps"
  foreach kind {flops memories} pattern {{[A-Z]*} fakeram*} {
    set slow {}
    set fast {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match $pattern $cell] && $cell ne "icache_bank"} {
        lappend slow [get_property $pin arrival_max_rise]
        lappend fast [get_property $pin arrival_min_rise]
      }
    }
    puts [format "%s: %d %s at SS %.1f to %.1f ps (mean %.1f), at FF %.1f to %.1f ps" $label [llength $slow] $kind \
      [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [mean $slow] \
      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "%s: hold buffers %.1f of %.1f um2 of cells, %.2f%%" $label $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
}

report_clock "tree built"

# timing repair on the built tree, against port budgets that now follow it
# setup is repaired in functional mode, since scan_en has no setup check at the cache period in either mode,
# and hold with scan_en and test_mode free, so that the shift paths are repaired too
set ::clock_tree_built 1
read_constraints 0
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
repair_timing -setup -repair_tns 100

read_constraints 1
report_worst_slack -min
set hold_margin [env_or HOLD_MARGIN 6]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# the port budgets follow the mean clock arrival, which the case analysis moves, so functional mode gets a pass
read_constraints 0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# and the release of each reset gets one as shift mode times it, against the mean arrival of its clock. The
# functional constraints bound the release by a maximum delay alone, and the cache reset synchronizer, clocked at
# the register target, missed removal by 66.4 ps in shift mode (top-be-04-spine-bands). The shift constraints are
# not read here, because read_sdc adds to the functional ones and keeps their exceptions.
unset_path_exceptions -hold -from [get_ports {rst_n ahb_hresetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports ahb_hresetn]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
read_constraints 0
join_regions
clear_blocked
detailed_placement -max_displacement {500 200}
check_placement -verbose

report_clock "after repair"
report_design_area
report_check_types -max_slew -max_capacitance -violators

# hold with the scan controls free, then the functional figures
read_constraints 1
report_worst_slack -min
report_tns -min
read_constraints 0
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/4_cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/4_cts.timing.rpt

write_db $build_dir/4_cts.odb
