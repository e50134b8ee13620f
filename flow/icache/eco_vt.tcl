source flow/icache/setup.tcl
source flow/icache/eco_route.tcl

# a threshold round swaps flavours on a routed database, and adds no cell and no wire. It runs first on the route
# stage's database, so that the first repair round starts nearer to closure and reroutes fewer nets, and last on
# the second repair round's. A cell in another flavour has the same outline and pins, so every wire stays where it is and the
# extracted wires stay valid. Each round that routed new nets lost some of its repair to their detours round
# the spine's congestion (see runs/top-be-10-eco-rounds.rst), so this one touches no net.
set source [env_or ECO_SOURCE 5_eco2]
set target [env_or ECO_TARGET 5_eco3]
puts "eco threshold round: $source to $target"
read_db $build_dir/$source.odb
set block [ord::get_db_block]

# the extracted wires of the source, written by its route session, or extracted here when the source is the route
# stage's database, which writes none
set ::clock_tree_built 1
if {[env_or ECO_VT_EXTRACT 0]} {
  extract_wires $build_dir/$source.odb $build_dir/$source.spef
}
set ::spef_file $build_dir/$source.spef
read_constraints 0
kit_settings
set_propagated_clock [all_clocks]
read_constraints 0

# the margin covers the bank's ports: with the first margin of 5 ps, flat timing of the whole strip read a path
# from u_bank3's return-queue head into the top 2.9 ps short where the bank's timing view gave it over 12.6 ps
set setup_margin [env_or ECO_VT_SETUP_MARGIN 25]
set hold_margin [env_or ECO_VT_HOLD_MARGIN 2]

# the SLVT twin of an RVT or LVT cell
proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    set master [[ord::get_db] findMaster ${stem}SL]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

# cells of the data paths of the given path ends, leaving out macros
proc path_cells {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return $cells
}

proc worst {min_max} {
  sta::time_sta_ui [sta::worst_slack_cmd $min_max]
}

read_constraints 1
set hold_before [worst min]
read_constraints 0
set setup_before [worst max]
puts [format "$source: setup %.1f ps in functional mode, hold %.1f ps with the scan controls free" $setup_before $hold_before]

# every cell of each path with less than the margin goes to SLVT, pass after pass, until the paths meet the
# margin or have no cell left to swap
set swapped [dict create]
for {set pass 1} {$pass <= 10} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
  set count 0
  dict for {name inst} [path_cells $ends] {
    if {[dict exists $swapped $name]} {
      continue
    }
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster ne ""} {
      dict set swapped $name [[$inst getMaster] getName]
      $inst swapMaster $faster
      incr count
    }
  }
  puts [format "pass %d: %d endpoints under %.0f ps, %d cells to SLVT, setup now %.1f ps" $pass [llength $ends] \
    $setup_margin $count [worst max]]
  if {$count == 0} {
    break
  }
}

# a swapped cell on a path that now misses hold by the margin goes back to its flavour
read_constraints 1
for {set pass 1} {$pass <= 10} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  set count 0
  dict for {name inst} [path_cells $ends] {
    if {[dict exists $swapped $name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
      dict unset swapped $name
      incr count
    }
  }
  puts [format "hold pass %d: %d endpoints under %.0f ps, %d cells back, hold now %.1f ps" $pass [llength $ends] \
    $hold_margin $count [worst min]]
  if {$count == 0} {
    break
  }
}
set hold_after [worst min]
read_constraints 0
set setup_after [worst max]
puts [format "$target: %d cells to SLVT; setup %.1f ps in functional mode, hold %.1f ps with the scan controls free" \
  [dict size $swapped] $setup_after $hold_after]
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

# the wires, the router's markers and the extracted wires are those of the source
write_db $build_dir/$target.odb
file copy -force $build_dir/$source.drc.rpt $build_dir/$target.drc.rpt
file copy -force $build_dir/$source.spef $build_dir/$target.spef
