source flow/icache/setup.tcl
source flow/icache/eco_route.tcl

# the route runs in a session of its own, because the repair's timing data on the extracted wires of both
# corners took 27 GB, and with the router's workers beside it the session reached 37 GB in its first iteration
set target [env_or ECO_TARGET 5_eco]
read_db $build_dir/$target.repair.odb

# the route keeps the other nets' wires and repairs its markers around the new ones. On top-be-06-wide-spine,
# holding the other nets as special wires instead took 41 GB and left 49,469 markers in the first iteration.
# pins on which an earlier session's route stopped (route_eco) lose their cells' wires first
set pin_list $build_dir/$target.noaccess.txt
clear_listed_pins $pin_list
route_eco $build_dir/$target.drc.rpt [env_or ECO_ROUTE_ITERATIONS 20] $pin_list
write_db $build_dir/$target.odb

# slack on the extracted wires
set ::clock_tree_built 1
read_constraints 0
kit_settings
set_propagated_clock [all_clocks]
extract_wires $build_dir/$target.odb $build_dir/$target.spef
read_constraints 1
report_worst_slack -min
read_constraints 0
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
