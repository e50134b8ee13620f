# deliberately bad input for the flat utilization check: a bank database one site wider than the abstract the top was built with
source flow/lib/util.tcl

read_db [env_or BANK_DB build/icache_bank/3_place.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init 0 0 [expr {[$die dx] + [ord::microns_to_dbu 0.432]}] [$die dy]
$block setDieArea $wider

set out [env_or OUT build/scripts/cases/stale_bank.odb]
file mkdir [file dirname $out]
write_db $out
