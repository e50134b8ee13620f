source flow/lib/util.tcl

set top_db [env_or TOP_DB ""]
set bank_db [env_or BANK_DB ""]
foreach file [list $top_db $bank_db] {
  if {$file eq "" || ![file exists $file]} {
    error "flat_utilization: missing database '$file' (TOP_DB, BANK_DB)"
  }
}

# cell and macro area of one block, fill left out and taps counted
proc block_areas {block skip} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $skip || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# the top, with the bank database beside it
read_db $top_db
set top_block [ord::get_db_block]
set bank_database [odb::dbDatabase_create]
odb::read_db $bank_database $bank_db
set bank_block [[$bank_database getChip] getBlock]
set bank_name [$bank_block getName]

# four placed copies of exactly this bank outline
set copies 0
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $bank_name} {
    continue
  }
  incr copies
  if {![$inst isPlaced]} {
    error "flat_utilization: [$inst getName] is not placed"
  }
  set bank_die [$bank_block getDieArea]
  if {[$master getWidth] != [$bank_die dx] || [$master getHeight] != [$bank_die dy]} {
    error [format "flat_utilization: %s is %.3f x %.3f um in the top, but %s is %.3f x %.3f um" \
      [$inst getName] [um [$master getWidth]] [um [$master getHeight]] $bank_db [um [$bank_die dx]] [um [$bank_die dy]]]
  }
}
if {$copies != 4} {
  error "flat_utilization: the top places $copies copies of $bank_name, not 4"
}

lassign [block_areas $bank_block ""] bank_cells bank_macros
lassign [block_areas $top_block $bank_name] top_cells top_macros
if {$bank_cells == 0.0 || $top_cells == 0.0} {
  error "flat_utilization: a level holds no cells"
}

set core [$top_block getCoreArea]
set die [$top_block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells [expr {4 * $bank_cells + $top_cells}]
set macros [expr {4 * $bank_macros + $top_macros}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

puts [format "bank   cells %9.1f um2  SRAMs %9.1f um2  (counted 4 times)" $bank_cells $bank_macros]
puts [format "top    cells %9.1f um2  SRAMs %9.1f um2" $top_cells $top_macros]
puts [format "strip  cells %9.1f um2  SRAMs %9.1f um2  over a core of %.1f um2" $cells $macros $core_area]
puts [format "FIGURE flat_utilization_pct %.1f" $utilization]
puts [format "FIGURE flat_cell_area_um2 %.1f" $cells]
puts [format "FIGURE flat_sram_area_um2 %.1f" $macros]
puts [format "FIGURE flat_core_area_um2 %.1f" $core_area]
puts [format "FIGURE flat_die_width_um %.3f" [um [$die dx]]]
puts [format "FIGURE flat_die_height_um %.3f" [um [$die dy]]]
