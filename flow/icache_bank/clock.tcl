source flow/icache_bank/setup.tcl

read_db $build_dir/3_place.odb

# scan_en stays free, so that repair also fixes hold on the shift paths
set ::free_scan_controls 1
read_sdc $sdc_file
kit_settings

# clock wires are estimated as M5, because the platform's figure for them is nearly three times M5's resistance
set_wire_rc -clock -layer M5

# latest arrival at every flop and memory clock pin, in ps
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc report_insertion {label} {
  set arrivals [clock_arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set sum 0.0
  foreach time $arrivals {
    set sum [expr {$sum + $time}]
  }
  puts [format "%s: %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $label [llength $arrivals] \
    $earliest $latest [expr {$sum / [llength $arrivals]}] [expr {$latest - $earliest}]]
}

# memories off the clock net
# their pins are taken off here and hung on the register tree once it is built, because
# the tree builder would give them a tree of their own and clock them early
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "[llength $memory_pins] memory clock pins taken off the tree"

# tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

# memories on the register tree
# each memory gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the ungated tree, so that it sees about the arrival of the flops there.
# the dummy loads that the tree builder adds have no output net and are passed over.
set leaf_buffers {}
set pending {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend pending [$iterm getInst]
  }
}
while {[llength $pending] > 0} {
  set driver [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* $master]} {
      lappend pending [$iterm getInst]
    } elseif {[string match SDF* $master] && [lsearch -exact $leaf_buffers $driver] < 0} {
      lappend leaf_buffers $driver
    }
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
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_${name}]
  set memory_net [odb::dbNet_create $block clknet_${name}]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $memory_net
  $iterm connect $memory_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s, %.1f um from its leaf buffer" [$memory getName] [$feed getName] [um $nearest_distance]]
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion "tree built"
detailed_placement

# timing repair on the built tree, against port budgets that now follow it
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_insertion "before repair"
report_worst_slack -max
report_worst_slack -min

# hold is repaired with a margin, because flat timing found hold inside a block 4 to 6 ps worse than alone
set hold_margin [env_or HOLD_MARGIN 6]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_insertion "after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/4_cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/4_cts.timing.rpt

write_db $build_dir/4_cts.odb
