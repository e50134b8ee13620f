# shapes of one wire: {layer LAYER x0 y0 x1 y1} for a segment, {via VIA x y x0 y0 x1 y1} for a via
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list layer [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# nets and boxes of the markers of a router report
proc read_markers {file} {
  set nets {}
  set boxes {}
  if {![file exists $file]} {
    error "eco route: no router report $file"
  }
  set report [open $file]
  foreach line [split [read $report] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ {}} $name]
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    }
  }
  close $report
  return [list $nets $boxes]
}

# the next drive strength up of a cell, at least twice the present one, in the same flavour
proc stronger_master {master} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive fast flavour]} {
    return $master
  }
  foreach size {2 3 4 5 6 8 10 12 16 24} {
    if {$size >= 2 * $drive} {
      foreach candidate [list $stem$size$fast$flavour $stem$size$flavour ${stem}${size}f$flavour] {
        if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
          return $candidate
        }
      }
    }
  }
  return $master
}

# nets whose wiring on M1 and M2 (or a via up from them) crosses one of the cells lose their wires, since
# the cells' pins are reached on those layers and a held wire there would short them
proc clear_over_cells {insts} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 2.0]
  array set cells {}
  foreach inst $insts {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        lappend cells($x,$y) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set cleared {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set crossing 0
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y x0 y0 x1 y1
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        set level [$layer getRoutingLevel]
      }
      if {$level > 2} {
        continue
      }
      for {set x [expr {$x0 / $bin}]} {!$crossing && $x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {!$crossing && $y <= $y1 / $bin} {incr y} {
          if {![info exists cells($x,$y)]} {
            continue
          }
          foreach cell $cells($x,$y) {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
              set crossing 1
              break
            }
          }
        }
      }
      if {$crossing} {
        break
      }
    }
    if {$crossing} {
      odb::dbWire_destroy $wire
      lappend cleared [$net getName]
    }
  }
  return $cleared
}

# the nets of the cells whose pins a stopped route listed lose their wires, so that the route reaches those pins
# afresh; returns the number of nets
proc clear_listed_pins {pin_list} {
  if {![file exists $pin_list]} {
    return 0
  }
  set block [ord::get_db_block]
  set list [open $pin_list]
  set pins [lsort -unique [split [string trim [read $list]] \n]]
  close $list
  set cleared 0
  foreach pin $pins {
    # the router's message escapes the brackets of a cell name, as the database may or may not
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      error "eco route: listed pin $pin is on no cell of the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco route: [llength $pins] listed pins, wires taken off $cleared nets"
  return $cleared
}

# detailed route of the database as it stands: the nets without wires are routed along their guides, and the
# router repairs its markers around them, ripping up held wires where it must. A pin with a single access point
# stops the router (DRT-1231) when a worker's box takes in the pin but not that point. The route is then not run
# again in the same session: on top-be-11-grid-and-gap and top-be-16-final-bank a second detailed_route in the
# session that had stopped began with 46,246 and 51,680 markers, against 20,024 for a first start on
# top-be-13-repair-round, and on top-be-16 it stalled above 18,500 from its fifth iteration. The stopped pins are
# added to the list file instead and the session fails; the next session reads the repair database again and
# takes the wires off those cells' nets before it routes (clear_listed_pins, eco_detail.tcl).
proc route_eco {drc_file iterations pin_list} {
  set block [ord::get_db_block]
  set start [clock seconds]
  if {[catch {tee -variable route_log [list detailed_route -output_drc $drc_file \
    -droute_end_iter $iterations -verbose 1]} message]} {
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]]
    if {[llength $pins] == 0} {
      error "eco route: detailed route stopped ($message)"
    }
    set list [open $pin_list a]
    foreach pin $pins {
      puts $list $pin
    }
    close $list
    error "eco route: detailed route stopped on pins without access: $pins; they are added to $pin_list for the next session"
  }
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  lassign [read_markers $drc_file] nets boxes
  puts [format "eco route: %d s, session peak %.1f GB, %d router markers on %d nets" \
    [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}] [llength $boxes] [llength $nets]]
  if {[llength $unrouted] > 0} {
    error "eco route: [llength $unrouted] nets left without wires: [lrange $unrouted 0 19]"
  }
}

# constraints with the scan controls held at 0 or free. A later read_sdc keeps an earlier read's case
# analysis, so freeing them also removes it.
# The extracted wires are read ahead of the SDC, whose port budgets count from the mean clock arrival on
# them, and again after it, since a load set after the parasitics is timed wrongly until they are read once more.
proc read_constraints {free} {
  if {[info exists ::spef_file]} {
    foreach corner $::corners {
      read_spef -corner [dict get $::corner_names $corner] $::spef_file
    }
  }
  set ::free_scan_controls $free
  read_sdc $::sdc_file
  if {$free} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  if {[info exists ::spef_file]} {
    foreach corner $::corners {
      read_spef -corner [dict get $::corner_names $corner] $::spef_file
    }
  }
}

# extracted wires, read into each corner
# extraction runs in a session of its own, because it drops the router's patches from the wires in memory,
# and the held wires must reach the ECO's database as the route stage left them
proc extract_wires {source spef} {
  set ::env(EXTRACT_SOURCE) $source
  set ::env(EXTRACT_SPEF) $spef
  puts [exec [info nameofexecutable] -exit -no_init -threads [env_or THREADS 4] flow/icache/eco_extract.tcl 2>@1]
  set ::spef_file $spef
  foreach corner $::corners {
    read_spef -corner [dict get $::corner_names $corner] $::spef_file
  }
}
