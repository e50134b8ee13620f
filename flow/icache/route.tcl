source flow/icache/setup.tcl

read_db $build_dir/5_groute.odb

# detailed route
# a congested global route leaves markers that later iterations do not remove (top-be-03-outline: 5,046
# after seven iterations in 118 minutes), so the route stops after a set number and the markers left are listed.
# Thirteen iterations of top-be-04-spine-bands took five hours, and the first nine took three. From a global
# route of 20 congested cells (top-be-06-wide-spine) the first nine took 78 minutes, the last two of them three
# to four minutes each while the markers still fell (671, 550, 485), so the route runs seven more.
detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_end_iter [env_or ROUTE_ITERATIONS 15] -verbose 1
check_antennas

write_db $build_dir/5_route.odb
