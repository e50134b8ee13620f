source flow/icache/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design

source $scan_dir/scan_swap.tcl

# banks, in name order
set banks [insts_of icache_bank]
if {[llength $banks] != 4} {
  error "expected four icache_bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# memories of the spine: the line server's memories 0 and 1 hold the overlay, memory 2 the patch lines
set memories [insts_of fakeram7_64x256]
if {[llength $memories] != 3} {
  error "expected three line memories, found [llength $memories]"
}
set overlays [lrange $memories 0 1]
set patch [lindex $memories 2]
set memory_master [[lindex $overlays 0] getMaster]
set memory_width [um [$memory_master getWidth]]
set memory_height [um [$memory_master getHeight]]

# cell area of the top's own logic, after the scan swap
set cell_area 0.0
set memory_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "icache_bank"} {
    continue
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# bands above and below the banks, and x steps of 0.432 um, a whole number of sites and of M5 pitches. The north
# band is the wider, because each bank has twice as many pins on its north edge (requests, commands, the upper
# half of the return data and the fill bus) as on its south edge.
set row_height 0.27
set site_step 0.432
set margin 1.08
set south_band [expr {47 * $row_height}]
set north_band [expr {55 * $row_height}]
set core_height [expr {$bank_height + $south_band + $north_band}]
set die_height [expr {$core_height + 2 * $margin}]

# west to east: west end, two mirrored banks, the spine, two banks and the east end
set west_end 10.8
set east_end 12.96
set channel 6.048

# the spine takes the width that the ends, banks and channels leave. It holds its memories and nearly all of the
# top's logic; the density printed counts the top's cells over the spine outside the memories' halos and pin strips.
# At the specification's outline of 67,240 um2 the spine was 128 um wide, and no floorplan of it routed: its logic
# stood at 65% between the memories' pin strips and spilled into the bands beside the overlay memories. At
# 70,000 um2 it is 152 um wide and its logic stands at 49%.
set die_area 70000.0
set halo 1.0
set pin_strip 4.0
set spine [expr {$die_area / $die_height - 2 * $margin - $west_end - $east_end - 4 * $bank_width - 4 * $channel}]
set spine [expr {floor($spine / $site_step) * $site_step}]
set spine_free [expr {($spine - 2 * ($halo + $pin_strip)) * $core_height - $memory_area}]
set core_width [expr {$west_end + $east_end + 4 * $bank_width + 4 * $channel + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "spine density %.1f%%" [expr {100 * $cell_area / $spine_free}]]
puts [format "outline %.3f x %.3f um, spine %.3f um, top cells %.1f um2, memories %.1f um2" $die_width $die_height $spine $cell_area $memory_area]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# banks in a row between the bands, mirrored west of the spine so each data memory backs onto its neighbour's
set bank_y [expr {$margin + $south_band}]
set x [expr {$margin + $west_end}]
foreach bank [lrange $banks 0 1] {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation MY
  set x [expr {$x + $bank_width + $channel}]
}
set spine_x0 $x
set spine_x1 [expr {$x + $spine}]
set x [expr {$spine_x1 + $channel}]
foreach bank [lrange $banks 2 3] {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0
  set x [expr {$x + $bank_width + $channel}]
}

# overlay memories stacked against the spine's west side, the patch memory against its east side, pins inward.
# None stands in the middle of the spine, where the most east-west wires cross.
set centre_y [expr {$die_height / 2}]
# The two stand a row apart: abutted, the upper memory's first output pin, 0.048 um above its edge on M4, faced
# the lower one's wide M4 obstruction, which needs 0.072 um, and was a router marker that no route could remove
# (top-be-10-eco-rounds).
set memory_gap $row_height
set y [expr {round(($centre_y - $memory_height - $memory_gap / 2) / $row_height) * $row_height}]
foreach memory $overlays {
  place_macro -macro_name [$memory getName] -location [list $spine_x0 $y] -orientation MY
  set y [expr {$y + $memory_height + $memory_gap}]
}
set y [expr {round(($centre_y - $memory_height / 2) / $row_height) * $row_height}]
place_macro -macro_name [$patch getName] -location [list [expr {$spine_x1 - $memory_width}] $y] -orientation R0

# the strip along each memory's pin edge is wider than in the bank, because its 500 pins also need room to escape
foreach memory $memories {
  reserve_pin_strip $memory $halo $pin_strip
}

# the bands and channels beside the banks are kept for repeaters and the clock tree, except the bands over the
# inner banks' request and return pins (45 um from the spine), where the crossbars' bank ports are placed.
# With the spine alone the top's logic stood at 75 to 80% density there, and detailed routing failed.
set core_y0 [expr {$margin}]
set core_y1 [expr {$die_height - $margin}]
set bank_x0 [um [[[lindex $banks 0] getBBox] xMin]]
set bank_x1 [um [[[lindex $banks 3] getBBox] xMax]]
set bank_y1 [expr {$bank_y + $bank_height}]
set band_reach 45.0
create_blockage -region [list $bank_x0 $core_y0 [expr {$spine_x0 - $band_reach}] $core_y1] -soft
create_blockage -region [list [expr {$spine_x0 - $band_reach}] $bank_y $spine_x0 $bank_y1] -soft
create_blockage -region [list [expr {$spine_x1 + $band_reach}] $core_y0 $bank_x1 $core_y1] -soft
create_blockage -region [list $spine_x1 $bank_y [expr {$spine_x1 + $band_reach}] $bank_y1] -soft
tapcell -distance 40 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# clients on the long edges over the spine, each on its own half, the L2 port east, and fabric, clocks, resets and scan west.
# The miss requests leave from the banks' south edges and the fill enters their north edges, so the L2 request
# pins take the south half of the east edge and the fill pins the north half.
set straps [strap_ranges $margin $die_width $strap_offset $strap_pitch $strap_width $strap_spacing]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
place_pin_row [ports_matching {cl0_*}] N M5 $spine_x0 $spine_centre $straps
place_pin_row [ports_matching {cl1_*}] N M5 $spine_centre $spine_x1 $straps
place_pin_row [ports_matching {cl2_*}] S M5 $spine_x0 $spine_centre $straps
place_pin_row [ports_matching {cl3_*}] S M5 $spine_centre $spine_x1 $straps
place_pin_row [ports_matching {l2_req_*}] E M4 $margin [expr {$centre_y - 0.3}]
place_pin_row [ports_matching {l2_fill_*}] E M4 [expr {$centre_y + 0.3}] [expr {$die_height - $margin}]
place_pin_row clk W M4 [expr {$centre_y - 0.3}] [expr {$centre_y + 0.3}]
place_pin_row [ports_matching {ahb_* scan_en test_mode}] W M4 $margin [expr {$centre_y - 0.3}]
place_pin_row [ports_matching {rst_n scan_in* scan_out*}] W M4 [expr {$centre_y + 0.3}] [expr {$die_height - $margin}]

# regions along the data flow
# each holds its flops and the logic that feeds nothing else, so that logic cannot be left outside. They get
# their groups only after global placement (see place.tcl), and a soft blockage keeps the placer's other
# cells out of them until then.
proc fill_region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set frontier $members
  while {[llength $frontier] > 0} {
    set drivers {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              lappend drivers [$driver getInst]
            }
          }
        }
      }
    }
    set frontier {}
    foreach inst [lsort -unique $drivers] {
      if {[dict exists $inside $inst] || [[$inst getMaster] isBlock]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set feeds_only_members 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set feeds_only_members 0
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
            set feeds_only_members 0
          }
        }
      }
      if {$feeds_only_members} {
        dict set inside $inst 1
        lappend frontier $inst
      }
    }
  }

  # the inverter behind a member's QN stays with it. Left out, the placer drew the fill bus's inverters to the
  # centre of their loads, and each bit crossed u_bank2 three times.
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [string match INV* [[[lindex $loads 0] getMaster] getName]]} {
        dict set inside [lindex $loads 0] 1
      }
    }
  }
  dict for {inst -} $inside {
    $region addInst $inst
  }
  create_blockage -region $box -soft
  puts [format "region %s: %d flops, %d cells in all" $name [llength $members] [dict size $inside]]
}

proc named_insts {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# east end: the L2 port registers and its reset stage, the miss slots, the L2 arbiter and the fill router
fill_region east_end [list [expr {$bank_x1 + $halo}] $core_y0 [expr {$die_width - $margin}] $core_y1] \
  [named_insts {u_l2_port.* l2_req_* fill_*_reg u_reset.east_stage4_reg}]

# west end: the fabric clock's flops and gates, every synchronizer and the reset synchronizers
set fabric_clocks [list [[ord::get_db_block] findNet ahb_hclk]]
foreach iterm [[lindex $fabric_clocks 0] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend fabric_clocks [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
set west_members {}
foreach net $fabric_clocks {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend west_members [$iterm getInst]
    }
  }
}
foreach pair [synchronizer_pairs] {
  lappend west_members {*}[lrange $pair 0 1]
}
fill_region west_end [list $margin $core_y0 [expr {$bank_x0 - $halo}] $core_y1] [lsort -unique $west_members]

# the fill stage for the west banks sits in the north band over u_bank1's logic column, between the fill pins
# of u_bank0 and u_bank1 and the fill bus from the east. In the spine's north-west corner it shared the band with
# client 0's pins, and global routing overflowed there.
set bank1_box [[lindex $banks 1] getBBox]
set column_inset 17.5
fill_region fill_spine [list [expr {[um [$bank1_box xMin]] + $column_inset}] [expr {[um [$bank1_box yMax]] + $halo}] \
  [expr {[um [$bank1_box xMax]] - $column_inset}] $core_y1] [named_insts {u_fill_spine.*}]

write_db $build_dir/2_floorplan.odb
