source flow/icache/setup.tcl

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 rows lie only over the banks' height, so the bands keep their M6 whole. Each row lands on the banks' M5 straps
# and cuts the M6 tracks above them, which is why the rows are narrow pairs.
set bank [lindex [insts_of icache_bank] 0]
set core_y0 [um [[[ord::get_db_block] getCoreArea] yMin]]
set bank_y0 [um [[$bank getBBox] yMin]]
set bank_y1 [um [[$bank getBBox] yMax]]
set pair [expr {2 * $row_width + $row_spacing}]
set inset 0.6
set mesh_pitch_m8 [expr {($bank_y1 - $bank_y0 - 2 * $inset - $pair) / 8}]
set mesh_offset_m8 [expr {$bank_y0 + $inset + $row_width / 2 - $core_y0}]

# rails, cell straps and the M8 and M9 mesh
# the cell straps in the bands cross no M8 row, so they run out to an M8 and M9 ring in the die margin. Left
# alone, pdngen joins them by an extra M8 pair inside each band, whose via stacks cut the bands' M6.
define_pdn_grid -name core
add_pdn_ring -grid core -layers {M8 M9} -widths [list $row_width $row_width] -spacings [list $row_spacing $row_spacing] \
  -core_offsets {0.06 0.06}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $row_width -spacing $row_spacing -pitch $mesh_pitch_m8 \
  -offset $mesh_offset_m8 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_m9 \
  -offset [expr {$mesh_pitch_m9 / 2}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V6 needs a wider cut pitch than the generated arrays, and V8 as well
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks join the mesh wherever an M8 row crosses their M5 straps
define_pdn_grid -macro -name banks -cells icache_bank -grid_over_boundary
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078

# memory supply pins are M4 bars under the M5 straps
define_pdn_grid -macro -name memories -cells fakeram7_64x256 -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# the strip has no supply pins, it is fed at the bumps
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# each rail's bumps on a 50 um grid, VSS offset by half a pitch, fed on the M9 straps under a 16 um pad
set bump_pitch 50.0
set pad 16.0
set die [[ord::get_db_block] getDieArea]
set sources [open $build_dir/power_sources.toml w]
foreach net_name {VDD VSS} shift {0.0 25.0} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }

  # a bump feeds only where a strap runs under it
  set points {}
  for {set x [expr {$bump_pitch / 2 + $shift}]} {$x < [um [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 2 + $shift}]} {$y < [um [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
      foreach strap [lsort -unique $straps] {
        lassign $strap strap_x strap_y0 strap_y1
        if {abs($strap_x - $x) <= $pad / 2 && $y >= $strap_y0 && $y <= $strap_y1} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no bump of $net_name lies over its M9 straps"
  }
  puts "$net_name: [llength $points] feed points"
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

write_db $build_dir/2_pdn.odb
