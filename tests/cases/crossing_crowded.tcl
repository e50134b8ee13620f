# deliberately bad input for the crossing check: 600 extra wires from the west end to the east end cross every bank
source flow/lib/util.tcl

read_db [env_or TOP_DB build/icache/3_place.odb]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set west [expr {[$core xMin] + [ord::microns_to_dbu 2.0]}]
set east [expr {[$core xMax] - [ord::microns_to_dbu 4.0]}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

for {set index 0} {$index < 600} {incr index} {
  set driver [odb::dbInst_create $block $master crowd_west_$index]
  set load [odb::dbInst_create $block $master crowd_east_$index]
  $driver setLocation $west $y
  $load setLocation $east $y
  $driver setPlacementStatus PLACED
  $load setPlacementStatus PLACED
  set net [odb::dbNet_create $block crowd_$index]
  [$driver findITerm Y] connect $net
  [$load findITerm A] connect $net
}

set out [env_or OUT build/scripts/cases/crowded.odb]
file mkdir [file dirname $out]
write_db $out
