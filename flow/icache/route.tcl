source flow/icache/setup.tcl

read_db $build_dir/5_groute.odb

# detailed route
# the global route's congestion leaves markers that later iterations do not remove: on the first full
# top, three iterations took 85 minutes at eight threads and left 11,370 markers (35,197 after the
# first), so the route stops after a set number and the markers left are listed
detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_end_iter [env_or ROUTE_ITERATIONS 6] -verbose 1
check_antennas

write_db $build_dir/5_route.odb
