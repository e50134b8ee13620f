source flow/lib/util.tcl

set design icache_bank
set build_dir [file join [env_or BUILD build] $design]
set sdc_file [env_or SDC constraints/icache_bank.func.sdc]
set scan_dir [env_or SCAN_DIR flow/scan]

set corners [env_or CORNERS {SS FF}]
set extra_lefs {}
set extra_libs {SS {} TT {} FF {}}
source flow/lib/kit.tcl
set_thread_count [env_or THREADS 4]

# supply straps on M5, shared by the grid and by pin placement
# 0.216 um wide, so that the top's via stacks onto them have two columns of cuts: on a copy of the routed strip
# of top-be-10-eco-rounds, the stacks into the banks were the largest part of the top's IR drop left once the
# top's own straps were widened (bank-06-straps)
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.08

# global routing keeps a quarter of every layer for pin access and detours
set route_adjustment 0.25
