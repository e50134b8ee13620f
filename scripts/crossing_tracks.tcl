source flow/lib/util.tcl

set database [env_or TOP_DB ""]
if {$database eq "" || ![file exists $database]} {
  error "crossing_tracks: missing database '$database' (TOP_DB)"
}
set limit_pct 75.0

# the global-route adjustment is the flow's own setting for the top
set setup_file [env_or SETUP flow/icache/setup.tcl]
if {![file exists $setup_file]
    || ![regexp -line {^\s*set\s+route_adjustment\s+([0-9.]+)\s*$} [read [open $setup_file]] -> adjustment]} {
  error "crossing_tracks: no route_adjustment in $setup_file"
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set banks [insts_of icache_bank]
if {[llength $banks] != 4} {
  error "crossing_tracks: expected four icache_bank instances, found [llength $banks]"
}

# east-west layers: M6 over a bank, every horizontal layer up to M7 in the bands
set band_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "crossing_tracks: no layer $name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend band_layers $name
  }
}
set bank_layers {M6}

# supply shapes that cover a vertical line x on one layer, as y ranges
proc supply_ranges {block layer_name x} {
  set ranges {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        if {$layer_name ni $layers || [$sbox xMin] > $x || [$sbox xMax] < $x} {
          continue
        }
        lappend ranges [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  return $ranges
}

# free tracks of one layer on a vertical line x between y0 and y1
proc free_tracks {block layer_name x y0 y1 blocked} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    error "crossing_tracks: $layer_name has no track grid"
  }
  set count 0
  foreach y [lsort -unique -integer [$grid getGridY]] {
    if {$y < $y0 || $y > $y1} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

# x extent of every signal net
# a clock net counts as three tracks, for its double-width, double-spacing rule
set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set weight [expr {[$net getSigType] eq "CLOCK" ? 3 : 1}]
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $weight]
}

# each bank is cut in the middle of its west and east halves, and the busier half counts
set worst_pct 0.0
set over {}
puts [format "%-8s %-5s %7s %7s %7s %7s %7s" crossing half wires M6 bands tracks use%]
foreach bank $banks {
  set box [$bank getBBox]
  set bank_y0 [$box yMin]
  set bank_y1 [$box yMax]
  set quarter [expr {([$box xMax] - [$box xMin]) / 4}]
  set rows {}
  foreach half {west east} x [list [expr {[$box xMin] + $quarter}] [expr {[$box xMax] - $quarter}]] {
    set wires 0
    foreach span $spans {
      lassign $span lo hi weight
      if {$lo < $x && $hi > $x} {
        incr wires $weight
      }
    }
    set over_bank 0
    foreach layer $bank_layers {
      incr over_bank [free_tracks $block $layer $x $bank_y0 $bank_y1 [supply_ranges $block $layer $x]]
    }
    set bands 0
    foreach layer $band_layers {
      set blocked [supply_ranges $block $layer $x]
      incr bands [free_tracks $block $layer $x $core_y0 [expr {$bank_y0 - 1}] $blocked]
      incr bands [free_tracks $block $layer $x [expr {$bank_y1 + 1}] $core_y1 $blocked]
    }
    set tracks [expr {($over_bank + $bands) * (1.0 - $adjustment)}]
    if {$tracks <= 0} {
      error "crossing_tracks: no free tracks over [$bank getName]"
    }
    set use [expr {100.0 * $wires / $tracks}]
    puts [format "%-8s %-5s %7d %7d %7d %7.0f %7.1f" [$bank getName] $half $wires $over_bank $bands $tracks $use]
    lappend rows [list $half $wires $tracks $use]
  }
  set busiest [lindex [lsort -real -index 3 $rows] end]
  lassign $busiest half wires tracks use
  set name [$bank getName]
  puts [format "FIGURE crossing_%s_wires %d" $name $wires]
  puts [format "FIGURE crossing_%s_tracks %.0f" $name $tracks]
  puts [format "FIGURE crossing_%s_pct %.1f" $name $use]
  if {$use > $worst_pct} {
    set worst_pct $use
  }
  if {$use > $limit_pct} {
    lappend over "$name $half"
  }
}
puts [format "FIGURE crossing_worst_pct %.1f" $worst_pct]
if {[llength $over] > 0} {
  error "crossing_tracks: over $limit_pct% of the adjusted tracks at [join $over {, }]"
}
puts "crossing_tracks: every crossing within $limit_pct% of the adjusted tracks"
