source flow/icache_bank/setup.tcl

read_db $build_dir/3_place.odb

# scan_en stays free, so that repair also fixes hold on the shift paths
set ::free_scan_controls 1
read_sdc $sdc_file
kit_settings

# clock wires are estimated as M5, because the platform's figure for them is nearly three times M5's resistance
set_wire_rc -clock -layer M5

# latest arrival at every flop and memory clock pin, in ps
proc report_insertion {label} {
  set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  puts [format "%s: %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $label [llength $arrivals] \
    $earliest $latest $mean [expr {$latest - $earliest}]]
}

# tree
# the tree is built by hand with the same five stages to every sink: root, distribution,
# clock gate (or a buffer standing in for one on the ungated flops), branch and leaf. the
# stock builder gave the gated flops a tree of their own below a tree of gates, which cost
# five or six stages and about 260 ps. sinks are grouped by halving the longer side of their
# spread until each group is small enough, and each driver stands at its group's centre.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set tree_count 0

proc sink_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# groups of at most limit sinks within span um on either side; each sink is {x y item}
proc split_sinks {sinks limit span} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1 && $count > 1 && max($width, $height) > [ord::microns_to_dbu $span]} {
    set parts 2
  }
  if {$parts <= 1} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set first_parts [expr {($parts + 1) / 2}]
  set cut [expr {($count * $first_parts + $parts / 2) / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
            [split_sinks [lrange $sorted $cut end] $limit $span]]
}

# a buffer at the centre of a group, fed from the net the sinks are on now; returns it as a sink one level up
proc drive_group {master_name stage sinks} {
  set block [ord::get_db_block]
  set number [incr ::tree_count]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set feed [[lindex $sinks 0 2] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clktree_${stage}_$number]
  set net [odb::dbNet_create $block clknet_${stage}_$number]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# branches and leaves below one gate, or below the stand-in of the ungated flops
proc build_branches {flops memories} {
  set leaves [lmap group [split_sinks $flops $::leaf_size $::leaf_span] {drive_group $::leaf_buffer leaf $group}]
  foreach memory $memories {
    lappend leaves [drive_group $::leaf_buffer memory [list $memory]]
  }
  return [lmap group [split_sinks $leaves $::branch_size $::branch_span] {drive_group $::branch_buffer branch $group}]
}

set leaf_size 28
set branch_size 8
set leaf_span 20
set branch_span 60
set leaf_buffer BUFx12_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L

# gated flops
set gates {}
set ungated {}
set memories {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend memories $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend ungated $iterm
  }
}
set second_level {}
foreach gate $gates {
  set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    list {*}[sink_place $iterm] $iterm
  }]
  set branches [build_branches $flops {}]
  set count [llength $branches]
  set gate_master [expr {$count <= 1 ? "ICGx2_ASAP7_75t_L" : $count <= 3 ? "ICGx5_ASAP7_75t_L" : "ICGx8DC_ASAP7_75t_L"}]
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  # a gate with several branches moves to their centre, because some gates stand at one end
  # of the bank and clock flops at the other; the enable wire grows instead of the clock's
  if {$count > 1} {
    set xs [lmap branch $branches {lindex $branch 0}]
    set ys [lmap branch $branches {lindex $branch 1}]
    $gate setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
  lappend second_level [list {*}[sink_place [$gate findITerm CLK]] [$gate findITerm CLK]]
}

# ungated flops and memories
# each memory has a leaf buffer of its own beside its clock pin, out of the macro,
# so that it is clocked with the flops rather than early on a tree of its own
set memory_sinks {}
foreach iterm $memories {
  lassign [sink_place $iterm] x y
  set box [[$iterm getInst] getBBox]
  set step [ord::microns_to_dbu 1.0]
  set x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $step : [$box xMin] - $step}]
  lappend memory_sinks [list $x $y $iterm]
}
set flops [lmap iterm $ungated {list {*}[sink_place $iterm] $iterm}]
set branches [build_branches $flops $memory_sinks]
lappend second_level [drive_group $branch_buffer standin $branches]

# distribution and root
set distribution [lmap group [split_sinks $second_level 14 1000] {
  drive_group BUFx16f_ASAP7_75t_L distribution $group
}]

# the root stands just inside the clock pin, so that the top drives one buffer input and no wire
lassign [drive_group BUFx24_ASAP7_75t_L root $distribution] x y root_input
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
[$root_input getInst] setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - [ord::microns_to_dbu 1.0]}]
puts "clock tree: [llength $gates] gates, [llength $ungated] ungated flops, [llength $memories] memories, $tree_count buffers"
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion "tree built"

# balance
# a gate with one branch clocks its flops up to 60 ps before the large gates' flops, so each gate, and the
# stand-in of the ungated flops and memories, gets delay buffers at its input until its sinks' mean arrival
# is within half a buffer (a BUFx4 stage is about 26 ps at SS) of the latest group's mean before balancing.
# The target stays fixed, since a group that overshoots would otherwise raise it for every other.
proc group_sinks {iterm} {
  set sinks {}
  set nets [list [[[$iterm getInst] findITerm [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[string match clktree_* [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks [get_pins [$inst getName]/[[$load getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set groups [lmap item $second_level {list [lindex $item 2] [group_sinks [lindex $item 2]]}]
set target [tcl::mathfunc::max {*}[lmap group $groups {mean_arrival [lindex $group 1]}]]
set delay_count 0
for {set round 0} {$round < 8} {incr round} {
  set means [lmap group $groups {mean_arrival [lindex $group 1]}]
  set added 0
  foreach group $groups mean $means {
    if {$mean > $target - 13.0} {
      continue
    }
    set input [lindex $group 0]
    lassign [sink_place $input] x y
    set number [incr ::tree_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clktree_delay_$number]
    set net [odb::dbNet_create $block clknet_delay_$number]
    $net setSigType CLOCK
    set feed [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr delay_count $added
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock balance: $delay_count delay buffers"
report_insertion "tree balanced"


# chains along the leaves
# neighbours in a chain now share a leaf, so a shift path sees no skew except where a chain
# passes from one leaf to the next. stitched by location, neighbours sat on gated and ungated
# branches 40 to 55 ps apart, and their hold buffers came to 14% of the cell area.
source $scan_dir/scan_restitch.tcl

# timing repair on the built tree, against port budgets that now follow it
# setup is repaired in functional mode, because with scan_en free the flow would time its
# 4,360-pin net against the functional period; hold is repaired with scan_en free, so that
# the shift paths get their buffers too.
set ::clock_tree_built 1
set ::free_scan_controls 0
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns 100

# hold is repaired with a margin, because flat timing found hold inside a block 4 to 6 ps worse than alone
set ::free_scan_controls 1
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -min
set hold_margin [env_or HOLD_MARGIN 6]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_insertion "after repair"
report_design_area
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/4_cts.timing.rpt

set ::free_scan_controls 0
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end >> $build_dir/4_cts.timing.rpt

# hold buffers against standard-cell area, without memories, taps and fill
set cell_area 0
set hold_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers: %.1f of %.1f um2 of standard cells, %.1f%%" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

write_db $build_dir/4_cts.odb
