# load splitting for the ECO rounds from the third on, on the extracted wires of the round before.
# repair_design times a net by its Steiner tree, and the routed nets that the router took round the spine's
# congestion are two to four times longer: on the second round's layout a buffer of 110 loads read 407 ps of
# slew at SS on 176 um of wire over a 41 um box, and a single load 438 ps behind u_bank1's init_done pin.
# Cloning a buffer or clock buffer beside each group of its loads shortens both the wire and the load; a long
# net behind a logic gate or a bank pin gets a buffer at its driver.

set ::split_count 0

# the loads of a net, as iterms, with their locations
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend loads [list $iterm $x $y]
      }
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# groups of loads in order along the net's longer side, as equal in count as they come
proc load_groups {loads groups} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  set result {}
  for {set i 0} {$i < [llength $sorted]} {incr i $size} {
    lappend result [lrange $sorted $i [expr {$i + $size - 1}]]
  }
  return $result
}

proc centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# a copy of the driving cell on the same inputs, at (x, y), that takes over the given loads
proc clone_driver {driver loads x y} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set net [$driver getNet]
  set n [incr ::split_count]
  set clone [odb::dbInst_create $block [$inst getMaster] "eco_split_$n"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set out [odb::dbNet_create $block "eco_split_net_$n"]
  $out setSigType [$net getSigType]
  [$clone findITerm [[$driver getMTerm] getName]] connect $out
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $out
  }
  $clone setLocation [expr {int($x)}] [expr {int($y)}]
  $clone setPlacementStatus PLACED
  return $clone
}

# a buffer or clock buffer of fanout over one group is cloned once for each further group; the group nearest
# the driver keeps it
proc split_net {net group_size} {
  set driver [net_driver $net]
  set loads [net_loads $net]
  if {$driver eq "" || [llength $loads] < 2} {
    return 0
  }
  set groups [load_groups $loads [expr {max(2, int(ceil([llength $loads] / double($group_size))))}]]
  lassign [$driver getAvgXY] ok dx dy
  set keep 0
  set best ""
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [centroid [lindex $groups $i]] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set keep $i
    }
  }
  set clones 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {$i != $keep} {
      clone_driver $driver [lindex $groups $i] {*}[centroid [lindex $groups $i]]
      incr clones
    }
  }
  return $clones
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# a buffer at the driver of a long net whose driver is a logic gate, a flop or a bank pin
proc buffer_at_driver {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  lassign [$driver getAvgXY] ok x y
  incr ::split_count
  # with both corners loaded the name matches one cell in each corner's library
  insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells BUFx6f_ASAP7_75t_L] 0] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_split_$::split_count -net_name eco_split_net_$::split_count
  return 1
}

# signal nets with a pin over the slew limit, less a margin, on the extracted wires
proc split_slow_nets {limit group_size} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set clones 0
  set buffers 0
  dict for {name net} $nets {
    set driver [net_driver $net]
    if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [net_loads $net]] > 1} {
      incr clones [split_net $net $group_size]
    } else {
      incr buffers [buffer_at_driver $net]
    }
  }
  puts "split: [dict size $nets] signal nets over $limit ps at SS, $clones buffer clones, $buffers buffers at drivers"
}

# nets of fanout over the group size on the worst setup paths, behind a buffer, cloned by group; the decode
# buffer of the request crossbar drove 61 loads on the worst path of the second round
proc split_critical_nets {paths group_size} {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_buffer [$iterm getInst]] && [llength [net_loads $net]] > $group_size} {
        dict set nets [$net getName] $net
      }
    }
  }
  set clones 0
  dict for {name net} $nets {
    incr clones [split_net $net $group_size]
  }
  puts "split: [dict size $nets] nets of fanout over $group_size on the worst $paths setup paths, $clones buffer clones"
}

# clock nets with pins over the limit whose buffer is already the largest are split in two, each half with a
# buffer of its own beside it
proc split_clock_nets {nets} {
  set clones 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [net_loads $net]] >= 4} {
      incr clones [split_net $net [expr {int(ceil([llength [net_loads $net]] / 2.0))}]]
    }
  }
  puts "split: [llength $nets] clock nets, $clones clock buffer clones"
}
