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

# a 9 um band above and below the banks, and x steps of 0.432 um, a whole number of sites and of M5 pitches
set row_height 0.27
set site_step 0.432
set margin 1.08
set band_rows 33
set band [expr {$band_rows * $row_height}]
set core_height [expr {$bank_height + 2 * $band}]
set die_height [expr {$core_height + 2 * $margin}]

# west to east: west end, two mirrored banks, the spine, two banks and the east end
set west_end 10.8
set east_end 12.96
set channel 8.208

# the spine holds its memories and nearly all of the top's logic, at 65% density outside the memories' halos and pin strips
set halo 1.0
set pin_strip 4.0
set spine_density 0.65
set spine [expr {($memory_area + $cell_area / $spine_density) / $core_height + 2 * ($halo + $pin_strip)}]
set spine [expr {ceil($spine / $site_step) * $site_step}]
set core_width [expr {$west_end + $east_end + 4 * $bank_width + 4 * $channel + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "outline %.3f x %.3f um, spine %.3f um, top cells %.1f um2, memories %.1f um2" $die_width $die_height $spine $cell_area $memory_area]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# banks in a row between the bands, mirrored west of the spine so each data memory backs onto its neighbour's
set bank_y [expr {$margin + $band}]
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
set y [expr {round(($centre_y - $memory_height) / $row_height) * $row_height}]
foreach memory $overlays {
  place_macro -macro_name [$memory getName] -location [list $spine_x0 $y] -orientation MY
  set y [expr {$y + $memory_height}]
}
set y [expr {round(($centre_y - $memory_height / 2) / $row_height) * $row_height}]
place_macro -macro_name [$patch getName] -location [list [expr {$spine_x1 - $memory_width}] $y] -orientation R0

# the strip along each memory's pin edge is wider than in the bank, because its 500 pins also need room to escape
foreach memory $memories {
  reserve_pin_strip $memory $halo $pin_strip
}

# the bands and channels beside the banks are kept for repeaters and the clock tree
set core_y0 [expr {$margin}]
set core_y1 [expr {$die_height - $margin}]
set bank_x0 [um [[[lindex $banks 0] getBBox] xMin]]
set bank_x1 [um [[[lindex $banks 3] getBBox] xMax]]
create_blockage -region [list $bank_x0 $core_y0 $spine_x0 $core_y1] -soft
create_blockage -region [list $spine_x1 $core_y0 $bank_x1 $core_y1] -soft
tapcell -distance 40 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# clients on the long edges over the spine, each on its own half, the L2 port east, and fabric, clocks, resets and scan west
set straps [strap_ranges $margin $die_width $strap_offset $strap_pitch $strap_width $strap_spacing]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
place_pin_row [ports_matching {cl0_*}] N M5 $spine_x0 $spine_centre $straps
place_pin_row [ports_matching {cl1_*}] N M5 $spine_centre $spine_x1 $straps
place_pin_row [ports_matching {cl2_*}] S M5 $spine_x0 $spine_centre $straps
place_pin_row [ports_matching {cl3_*}] S M5 $spine_centre $spine_x1 $straps
place_pin_row [ports_matching {l2_*}] E M4 $margin [expr {$die_height - $margin}]
place_pin_row clk W M4 [expr {$centre_y - 0.3}] [expr {$centre_y + 0.3}]
place_pin_row [ports_matching {ahb_* scan_en test_mode}] W M4 $margin [expr {$centre_y - 0.3}]
place_pin_row [ports_matching {rst_n scan_in* scan_out*}] W M4 [expr {$centre_y + 0.3}] [expr {$die_height - $margin}]

write_db $build_dir/2_floorplan.odb
