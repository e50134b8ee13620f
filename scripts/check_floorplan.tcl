# usage: LEVEL=icache_bank|icache [BUILD=build] [DB=...] openroad -exit -no_init scripts/check_floorplan.tcl
source flow/lib/util.tcl

set level $::env(LEVEL)
set build [env_or BUILD build]
set database [env_or DB $build/$level/3_place.odb]
if {![file exists $database]} {
  error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# settings of the flow, read from the level's setup file
proc flow_setting {name} {
  set file [open flow/$::level/setup.tcl]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (\\S+)\$" $text -> value]} {
    error "flow/$::level/setup.tcl sets no $name"
  }
  return $value
}

# targets of the locked limits
proc limit {name} {
  set file [open signoff/$::level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$name = \"(\\S+)\"" $text -> value]} {
    error "signoff/$::level.limits.toml has no $name"
  }
  return $value
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# placement
set unplaced 0
set cell_area 0.0
set tap_area 0.0
set memories {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "icache_bank"} {
    lappend banks $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# utilization: the bank by its own outline, the top by the area outside the banks
set memory_area 0.0
foreach memory $memories {
  set memory_area [expr {$memory_area + [um [[$memory getMaster] getWidth]] * [um [[$memory getMaster] getHeight]]}]
}
set bank_area 0.0
foreach bank $banks {
  set bank_area [expr {$bank_area + [um [[$bank getMaster] getWidth]] * [um [[$bank getMaster] getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $memory_area) / ($core_area - $bank_area)}]
if {$level eq "icache_bank"} {
  verdict utilization [expr {$utilization >= 64.0 && $utilization <= 74.0}] \
    [format "%.1f%% of the core, memories whole (68%% at the floorplan, at most 74%% placed)" $utilization]
} else {
  verdict utilization [expr {$utilization <= 62.0}] \
    [format "%.1f%% of the core outside the banks (at most 62%% placed)" $utilization]
}

# memories fixed inside the core
foreach memory $memories {
  lassign [box_um [$memory getBBox]] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y0 >= $core_y0 - 0.001 && $y1 <= $core_y1 + 0.001}]
  verdict "macro [$memory getName]" [expr {$inside && [$memory isFixed]}] "inside the core and fixed"
}

# keep-outs: no cell within the halo of a memory or a bank, and a hold-buffer strip along each memory pin edge
set halo 1.0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach macro [concat $memories $banks] {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {$cx1 > $x0 - $halo + 0.001 && $cx0 < $x1 + $halo - 0.001 && $cy1 > $y0 - $halo + 0.001 && $cy0 < $y1 + $halo - 0.001} {
      incr intruders
    }
  }
}
verdict halo [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

set strips 0
foreach memory $memories {
  lassign [box_um [$memory getBBox]] x0 y0 x1 y1
  set edge [expr {[$memory getOrient] eq "MY" ? $x1 + $halo : $x0 - $halo}]
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {[$blockage isSoft] && (abs($bx0 - $edge) < 0.01 || abs($bx1 - $edge) < 0.01) && $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01} {
      incr strips
      break
    }
  }
}
verdict "hold strips" [expr {$strips == [llength $memories]}] "$strips of [llength $memories] memory pin edges reserved"

# pins: every signal port placed on its edge, clear of the supply straps
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] {*}[box_um $box]]
}

proc pin_side {name} {
  lassign [pin_box $name] layer x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  if {$layer eq ""} {
    return none
  }
  if {abs($y1 - $dy1) < 0.001} {return N}
  if {abs($y0 - $dy0) < 0.001} {return S}
  if {abs($x1 - $dx1) < 0.001} {return E}
  if {abs($x0 - $dx0) < 0.001} {return W}
  return inside
}

proc check_pins {label names side layers lo hi} {
  set wrong {}
  foreach name $names {
    lassign [pin_box $name] layer x0 y0 x1 y1
    set along [expr {$side in {N S} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {[pin_side $name] ne $side || $layer ni $layers || $along < $lo || $along > $hi} {
      lappend wrong $name
    }
  }
  verdict "pins $label" [expr {[llength $wrong] == 0}] \
    "[llength $wrong] off the $side edge on $layers between [format %.1f $lo] and [format %.1f $hi] um [lrange $wrong 0 4]"
}

set supply_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_shapes [list [[$box getTechLayer] getName] {*}[box_um $box]]
        continue
      }

      # a via's landing pads block both its metals
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend supply_shapes [list [$layer getName] {*}[box_um $box]]
      }
    }
  }
}
set shorted {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box [$bterm getName]] layer x0 y0 x1 y1
  foreach shape $supply_shapes {
    lassign $shape slayer sx0 sy0 sx1 sy1
    # the technology's spacing table on M4 and M5: 0.072 um beside a shape wider than 0.025 um, else 0.024 um
    set clearance [expr {min($sx1 - $sx0, $sy1 - $sy0) > 0.025 ? 0.072 : 0.024}]
    if {$slayer eq $layer && $x1 + $clearance > $sx0 && $x0 - $clearance < $sx1 && $y1 + $clearance > $sy0
        && $y0 - $clearance < $sy1} {
      lappend shorted [$bterm getName]
      break
    }
  }
}
verdict "pins clear of straps" [expr {[llength $shorted] == 0}] "[llength $shorted] pins within spacing of a supply wire [lrange $shorted 0 4]"

# routing layers against the locked limits
set top_layer [limit top_layer]
set top_supply_layer [limit top_supply_layer]
set max_routing [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict "signal layers" [expr {$max_routing eq $top_layer}] "routing up to $max_routing, limit $top_layer"
set highest 0
foreach shape $supply_shapes {
  set highest [expr {max($highest, [[$tech findLayer [lindex $shape 0]] getRoutingLevel])}]
}
set supply_top [[$tech findRoutingLayer $highest] getName]
verdict "supply layers" [expr {$supply_top eq $top_supply_layer}] "grid up to $supply_top, limit $top_supply_layer"
set pin_layers {}
foreach bterm [$block getBTerms] {
  lappend pin_layers [lindex [pin_box [$bterm getName]] 0]
}
set above [lmap layer [lsort -unique $pin_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {set layer} else {continue}
}]
verdict "pin layers" [expr {[llength $above] == 0}] "pins on [lsort -unique $pin_layers]"

# scan chains, traced through scan flops, the banks' own chains and any buffer tree that repair built
proc scan_successor {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop [$inst getName] [[$inst findITerm QN] getNet]]
      }
      if {$master eq "icache_bank" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list bank [$inst getName] [[$inst findITerm "scan_out\[$index\]"] getNet]]
      }
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set chains {}
set chained 0
set bad_ends {}
foreach port [ports_matching {scan_in*}] {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set through_bank 0
  set last ""
  set end ""
  while {$end eq ""} {
    set step [scan_successor $net]
    if {$step eq ""} {
      break
    }
    lassign $step kind name net
    switch $kind {
      flop {incr length; set last $name}
      bank {set through_bank 1}
      port {set end $name}
    }
  }
  regexp {\[(\d+)\]} $port -> index
  if {$end ne "scan_out\[$index\]"} {
    lappend bad_ends "$port->[expr {$end eq "" ? "open" : $end}]"
  }
  if {[string match *stage1* $last]} {
    lappend bad_ends "$port ends on $last"
  }
  if {!$through_bank} {
    dict set chains $index $length
  }
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict "scan chains" [expr {[llength $bad_ends] == 0 && $scan_flops > 0}] \
  "[llength [ports_matching {scan_in*}]] chains over $scan_flops scan flops, [llength $bad_ends] broken [lrange $bad_ends 0 3]"
verdict "scan flops chained" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# chains of one clock are balanced: the bank's four, and the top's four on clk (the hclk chain stands alone)
set balanced [expr {$level eq "icache_bank" ? {0 1 2 3} : {16 17 18 19}}]
set lengths [lmap index $balanced {expr {[dict exists $chains $index] ? [dict get $chains $index] : 0}}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict "chain balance" [expr {$shortest > 0 && $longest - $shortest <= max(2, 0.1 * $longest)}] "chains $balanced of $lengths flops"

if {$level eq "icache_bank"} {
  # data memories against the long edges with pins inward, tags in the column with pins toward its centre
  set centre [expr {($core_x0 + $core_x1) / 2}]
  foreach memory $memories {
    lassign [box_um [$memory getBBox]] x0 y0 x1 y1
    set master [[$memory getMaster] getName]
    set orient [$memory getOrient]
    set pins_x [expr {$orient eq "MY" ? $x1 : $x0}]
    set inward [expr {abs($pins_x - $centre) < abs(($orient eq "MY" ? $x0 : $x1) - $centre)}]
    if {$master eq "fakeram_256x128"} {
      set flush [expr {abs($x0 - $core_x0) < 0.01 || abs($x1 - $core_x1) < 0.01}]
      verdict "orientation [$memory getName]" [expr {$inward && $flush}] "$orient at [format %.2f $x0] um, pins toward the column, flush with the outline"
    } else {
      verdict "orientation [$memory getName]" $inward "$orient, pins toward the column centre"
    }
  }

  # ports over the logic column, clock at its centre
  set data_width [um [[[lindex $memories 0] getMaster] getWidth]]
  set column_lo [expr {$core_x0 + $data_width}]
  set column_hi [expr {$core_x1 - $data_width}]
  set north_data [lrange [ports_matching ret_data*] 128 255]
  set south_data [lrange [ports_matching ret_data*] 0 127]
  check_pins "north, spine end" [concat $north_data [ports_matching {req_* cmd_* inject_* rst_n scan_*}]] N M5 $column_lo $centre
  check_pins "north, L2 end" [ports_matching {fill_*}] N M5 $centre $column_hi
  check_pins "south, spine end" [concat $south_data [ports_matching {ret_head* ret_next* ret_wave* ret_tag* ret_set* ret_half ret_pop}]] \
    S M5 $column_lo $centre
  check_pins "south, L2 end" [ports_matching {miss_*}] S M5 $centre $column_hi
  check_pins clock [ports_matching clk] N M5 [expr {$centre - 0.5}] [expr {$centre + 0.5}]
} else {
  # banks in a row between bands of at least 8.9 um, mirrored west of the spine, channels of at most 10 um
  set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
  set edges {}
  set bands {}
  foreach bank $banks expected {MY MY R0 R0} {
    lassign [box_um [$bank getBBox]] x0 y0 x1 y1
    lappend edges $x0 $x1
    lappend bands [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]
    verdict "orientation [$bank getName]" [expr {[$bank getOrient] eq $expected && [$bank isFixed]}] "[$bank getOrient], fixed"
  }
  set ordered [expr {$edges eq [lsort -real $edges]}]
  set channel_01 [expr {[lindex $edges 2] - [lindex $edges 1]}]
  set channel_23 [expr {[lindex $edges 6] - [lindex $edges 5]}]
  verdict channels [expr {$ordered && $channel_01 <= 10.0 && $channel_23 <= 10.0}] \
    [format "banks west to east, channels %.2f and %.2f um" $channel_01 $channel_23]
  set band [tcl::mathfunc::min {*}$bands]
  set widths [lsort -unique -real [lmap value $bands {format %.2f $value}]]
  verdict bands [expr {$band >= 8.9 - 0.01 && [llength $widths] <= 2}] \
    [format "%s um beside every bank (at least 8.9)" [join $widths " and "]]

  # spine memories against the spine's sides, pins toward the spine centre, channels of at most 10 um. The two
  # overlay memories stack taller than a bank and stand into both bands at the spine.
  set spine_x0 [lindex $edges 3]
  set spine_x1 [lindex $edges 4]
  set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
  lassign [box_um [[lindex $banks 0] getBBox]] - bank_y0 - bank_y1
  foreach memory $memories {
    lassign [box_um [$memory getBBox]] x0 y0 x1 y1
    set orient [$memory getOrient]
    set pins_x [expr {$orient eq "MY" ? $x1 : $x0}]
    set back_x [expr {$orient eq "MY" ? $x0 : $x1}]
    set gap [expr {min(abs($back_x - $spine_x0), abs($back_x - $spine_x1))}]
    set inside [expr {$y0 >= $core_y0 && $y1 <= $core_y1}]
    verdict "orientation [$memory getName]" [expr {abs($pins_x - $spine_centre) < abs($back_x - $spine_centre) && $gap <= 10.0 && $inside}] \
      [format "%s, pins toward the spine centre, %.2f um from the nearest bank, inside the core" $orient $gap]
  }

  check_pins "client 0" [ports_matching {cl0_*}] N {M5} $spine_x0 $spine_centre
  check_pins "client 1" [ports_matching {cl1_*}] N {M5} $spine_centre $spine_x1
  check_pins "client 2" [ports_matching {cl2_*}] S {M5} $spine_x0 $spine_centre
  check_pins "client 3" [ports_matching {cl3_*}] S {M5} $spine_centre $spine_x1
  check_pins L2 [ports_matching {l2_*}] E {M4 M6} $core_y0 $core_y1
  check_pins west [ports_matching {ahb_* clk rst_n scan_* test_mode}] W {M4 M6} $core_y0 $core_y1

  # data flow: the L2 port and fill router in the east end, the fabric side and the synchronizers in the
  # west end, and the west banks' fill stage over u_bank1
  proc misplaced {insts lo hi} {
    set wrong {}
    foreach inst $insts {
      lassign [box_um [$inst getBBox]] x0 - x1 -
      if {$x0 < $lo - 0.001 || $x1 > $hi + 0.001} {
        lappend wrong [$inst getName]
      }
    }
    return $wrong
  }
  proc flops_named {patterns} {
    set found {}
    foreach inst [$::block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend found $inst
          break
        }
      }
    }
    return $found
  }
  set west_limit [lindex $edges 0]
  set east_limit [lindex $edges end]
  foreach {label patterns lo hi} [list \
      "east end" {u_l2_port.* l2_req_* fill_*_reg} $east_limit $core_x1 \
      "fill stage" {u_fill_spine.*} [lindex $edges 2] [lindex $edges 3]] {
    set flops [flops_named $patterns]
    set wrong [misplaced $flops $lo $hi]
    verdict "data flow, $label" [expr {[llength $flops] > 0 && [llength $wrong] == 0}] \
      [format "%d of %d flops outside %.1f to %.1f um %s" [llength $wrong] [llength $flops] $lo $hi [lrange $wrong 0 3]]
  }
  set fabric_flops {}
  foreach iterm [[$block findNet ahb_hclk] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend fabric_flops [$iterm getInst]
    }
  }
  set wrong [misplaced $fabric_flops $core_x0 $west_limit]
  verdict "data flow, fabric clock" [expr {[llength $fabric_flops] > 0 && [llength $wrong] == 0}] \
    [format "%d of %d flops on ahb_hclk outside the west end %s" [llength $wrong] [llength $fabric_flops] [lrange $wrong 0 3]]

  # synchronizers: each first stage reaches its second through at most one inverter, on nets that repair
  # may not touch, both in the west end and side by side
  set pairs 0
  set faults {}
  foreach first [$block getInsts] {
    if {![string match *stage1_reg [$first getName]]} {
      continue
    }
    incr pairs
    set net [[$first findITerm QN] getNet]
    set second ""
    set between {}
    while {$second eq "" && $net ne ""} {
      if {![$net isDoNotTouch]} {
        lappend faults "[$net getName] not dont_touch"
      }
      set next ""
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          set second [$iterm getInst]
        } elseif {[regexp {^(INV|BUF)} $master]} {
          lappend between $master
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
    if {$second eq ""} {
      lappend faults "[$first getName] reaches no second stage"
      continue
    }
    if {[llength $between] > 1 || [string match BUF* [lindex $between 0]]} {
      lappend faults "[$first getName] through $between"
    }
    lassign [box_um [$first getBBox]] ax0 ay0
    lassign [box_um [$second getBBox]] bx0 by0
    set apart [expr {abs($ax0 - $bx0) + abs($ay0 - $by0)}]
    if {$apart > 5.0} {
      lappend faults [format "%s %.1f um from its second stage" [$first getName] $apart]
    }
    if {[llength [misplaced [list $first $second] $core_x0 $west_limit]] > 0} {
      lappend faults "[$first getName] outside the west end"
    }
  }
  verdict synchronizers [expr {$pairs > 0 && [llength $faults] == 0}] \
    "$pairs pairs, [llength $faults] faults [lrange $faults 0 3]"

  # east-west extent of every signal net
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs [um $x]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [pin_box [$bterm getName]]
      if {$box ne ""} {
        lappend xs [lindex $box 1]
      }
    }
    if {[llength $xs] > 1} {
      lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
  }

  # track budget over each bank and each spine memory: horizontal tracks left after supply wires and the
  # router's adjustment, where only M6 passes over a bank or a memory, against the wires across the worst cut
  set adjustment [flow_setting route_adjustment]
  set crossings {}
  foreach macro [concat $banks $memories] {
    lassign [box_um [$macro getBBox]] x0 - x1 -
    set walls {}
    foreach other [concat $banks $memories] {
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0} {
        lappend walls [list $oy0 $oy1]
      }
    }
    lappend crossings [list [$macro getName] $x0 $x1 $walls [expr {$macro in $banks}]]
  }
  foreach crossing $crossings {
    lassign $crossing name x0 x1 walls judged
    set tracks 0
    foreach layer_name {M2 M4 M6} {
      set layer [$tech findLayer $layer_name]
      set blocked {}
      foreach shape $supply_shapes {
        lassign $shape slayer sx0 sy0 sx1 sy1
        if {$slayer eq $layer_name && $sx1 > $x0 && $sx0 < $x1} {
          lappend blocked [list [expr {$sy0 - 0.03}] [expr {$sy1 + 0.03}]]
        }
      }
      if {$layer_name ne "M6"} {
        set blocked [concat $blocked $walls]
      }
      foreach origin [[$block findTrackGrid $layer] getGridY] {
        set y [um $origin]
        if {$y < $core_y0 || $y > $core_y1} {
          continue
        }
        set free 1
        foreach range $blocked {
          if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} {
            set free 0
            break
          }
        }
        incr tracks $free
      }
    }
    set left [expr {$tracks * (1.0 - $adjustment)}]

    # wires across the worst of eleven cut lines
    set worst 0
    for {set step 0} {$step <= 10} {incr step} {
      set cut [expr {$x0 + $step * ($x1 - $x0) / 10.0}]
      set crossing_wires 0
      foreach span $spans {
        if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
          incr crossing_wires
        }
      }
      set worst [expr {max($worst, $crossing_wires)}]
    }
    set share [expr {100.0 * $worst / $left}]
    set detail [format "%d wires on %d tracks, %.0f left after the %.2f adjustment, %.0f%% used" $worst $tracks $left $adjustment $share]

    # the budget binds the bus crossings over the banks. Over a spine memory the count also holds the
    # spine's own short nets, so it is shown but not judged.
    if {$judged} {
      verdict "tracks over $name" [expr {$share < 75.0}] "$detail (limit 75%)"
    } else {
      puts "NOTE tracks over $name: $detail"
    }
  }
}

if {$failures > 0} {
  error "$failures floorplan checks failed on $database"
}
puts "all floorplan checks passed on $database"
