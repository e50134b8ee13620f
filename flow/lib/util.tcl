proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# instances of one master, in name order
proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# block ports matching the patterns, each pattern's bits in index order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
        if {$index eq ""} {
          set index -1
        }
        lappend group [list $base $index $name]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
      lappend names [lindex $entry 2]
    }
  }
  if {[llength $names] == 0} {
    error "no ports match $patterns"
  }
  return $names
}

# x or y ranges that the strap pairs of one grid occupy, widened by the signal spacing
# A strap is wider than 0.025 um, so the technology's spacing table wants 0.072 um between it and a pin; a pin's
# centre therefore stays 0.084 um (0.072 plus half of a 0.024 um pin) from the strap's edge. With 0.05 um, 8 client
# pins of the top stood 0.060 um from a strap's end and were router markers (top-be-11-grid-and-gap), and 12 of
# the bank's pins stood as close to its straps.
proc strap_ranges {from to offset pitch width spacing} {
  set ranges {}
  set margin 0.084
  for {set start [expr {$from + $offset - $width / 2}]} {$start < $to} {set start [expr {$start + $pitch}]} {
    lappend ranges [list [expr {$start - $margin}] [expr {$start + 2 * $width + $spacing + $margin}]]
  }
  return $ranges
}

# spread ports evenly over the free tracks of one edge between lo and hi
proc place_pin_row {ports side layer lo hi {avoid {}}} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set die [[ord::get_db_block] getDieArea]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set origins [expr {$side in {N S} ? [$grid getGridX] : [$grid getGridY]}]

  set slots {}
  foreach origin $origins {
    set position [um $origin]
    if {$position < $lo || $position > $hi} {
      continue
    }
    set blocked 0
    foreach range $avoid {
      if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend slots $position
    }
  }
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "$count ports on $side edge of $layer, but only [llength $slots] free tracks between $lo and $hi"
  }

  set width [um [$tech_layer getWidth]]
  set depth 0.4
  set index 0
  foreach port $ports {
    set position [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    switch $side {
      N {set location [list $position [expr {[um [$die yMax]] - $depth / 2}]]; set size [list $width $depth]}
      S {set location [list $position [expr {[um [$die yMin]] + $depth / 2}]]; set size [list $width $depth]}
      E {set location [list [expr {[um [$die xMax]] - $depth / 2}] $position]; set size [list $depth $width]}
      W {set location [list [expr {[um [$die xMin]] + $depth / 2}] $position]; set size [list $depth $width]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# a soft blockage along a memory's pin edge keeps global placement out, so hold buffers find room there later
proc reserve_pin_strip {memory halo width} {
  set box [$memory getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {[$memory getOrient] eq "MY"} {
    set x0 [expr {[um [$box xMax]] + $halo}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[um [$box xMin]] - $halo}]
    set x0 [expr {$x1 - $width}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
