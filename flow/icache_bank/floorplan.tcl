source flow/icache_bank/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design

# scan flops are swapped in before sizing, because they are larger
source $scan_dir/scan_swap.tcl

# outline from the swapped netlist at the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
lassign [insts_of fakeram_256x128] data_west data_east
set data_width [um [[$data_west getMaster] getWidth]]
set data_height [um [[$data_west getMaster] getHeight]]

# the data memories set the height. Above them runs one whole row clear of their halo, since with less the grid
# check (PSM-0069) found the column's rails unconnected, and a margin row lies along each long edge.
set height [expr {(ceil($data_height / $row_height) + 6) * $row_height}]

# the logic column between the data memories holds the cells at 55% and the tag memories, and the pin strips
# along both data memories. A width of 0.216 plus a multiple of 0.432 um is a whole number of sites and keeps
# the M5 pins on the top's tracks when mirrored.
set column_density 0.55
set tag_area [expr {$macro_area - 2 * $data_width * $data_height}]
set column [expr {($cell_area / $column_density + $tag_area) / ($height - 2 * $row_height) + 2 * (1.0 + 1.5)}]
set width [expr {2 * $data_width + $column}]
set width [expr {0.216 + ceil(($width - 0.216) / 0.432) * 0.432}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, memories %.1f um2" $width $height $cell_area $macro_area]

# the margin rows keep the outer rails inside the outline, where they get vias
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# data memories against the long edges, pin edges facing the logic column
place_macro -macro_name [$data_west getName] -location [list 0 $row_height] -orientation MY
place_macro -macro_name [$data_east getName] -location [list [expr {$width - $data_width}] $row_height] -orientation R0

# tag memories in two stacks halfway up the column, pins facing the compare logic between them. Placed at its north
# end, the stacks left the pin rows above them one narrow path round each side, and global routing overflowed there.
set tags [insts_of fakeram_32x46]
set tag_width [um [[[lindex $tags 0] getMaster] getWidth]]
set tag_height [um [[[lindex $tags 0] getMaster] getHeight]]
set compare_gap 10.8
set centre [expr {$width / 2}]
set stack_rows [expr {2 * ceil($tag_height / $row_height)}]
set tag_top [expr {round(($height / 2 / $row_height) + $stack_rows / 2) * $row_height}]
set west_x [expr {round(($centre - $compare_gap / 2 - $tag_width) / 0.054) * 0.054}]
set east_x [expr {round(($centre + $compare_gap / 2) / 0.054) * 0.054}]
foreach tag $tags x [list $west_x $west_x $east_x $east_x] orientation {MY MY R0 R0} level {1 2 1 2} {
  set y [expr {$tag_top - $level * ceil($tag_height / $row_height) * $row_height}]
  place_macro -macro_name [$tag getName] -location [list $x $y] -orientation $orientation
}

# rows stop short of every memory, and global placement leaves a strip along each pin edge for the hold buffers
set halo 1.0
set hold_strip 1.5
foreach memory [concat [list $data_west $data_east] $tags] {
  reserve_pin_strip $memory $halo $hold_strip
}

# taps every 40 um leave every cell within 20 um of one, under the kit's 30 um
tapcell -distance 40 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ports on M5 over the logic column: requests and returns toward the spine end, fills and misses toward the L2 end
# the upper half of the return data leaves on the north edge, so the top's return buses use both bands. Both halves
# sit in the spine half of the column, so the returns leave the bank short of the other bank's buses over it.
set column_lo [expr {$data_width + 0.5}]
set column_hi [expr {$width - $data_width - 0.5}]
set straps [strap_ranges 0 $width $strap_offset $strap_pitch $strap_width $strap_spacing]
place_pin_row clk N M5 [expr {$centre - 0.3}] [expr {$centre + 0.3}] $straps
set north_data [lrange [ports_matching ret_data*] 128 255]
set south_data [lrange [ports_matching ret_data*] 0 127]
place_pin_row [concat $north_data [ports_matching {req_* cmd_valid cmd_op cmd_tag* cmd_set* inject_* cmd_done bank_idle init_done err_* scan_en rst_n scan_in* scan_out*}]] \
  N M5 $column_lo [expr {$centre - 0.3}] $straps
place_pin_row [ports_matching {fill_*}] N M5 [expr {$centre + 0.3}] $column_hi $straps
place_pin_row [concat $south_data [ports_matching {ret_head* ret_next* ret_wave* ret_tag* ret_set* ret_half ret_pop}]] \
  S M5 $column_lo [expr {$centre - 0.3}] $straps
place_pin_row [ports_matching {miss_*}] S M5 [expr {$centre + 0.3}] $column_hi $straps

write_db $build_dir/2_floorplan.odb
