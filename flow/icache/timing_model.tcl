source flow/icache/setup.tcl

# one corner a session (CORNERS=SS, TT or FF), since a view written with several loaded gets the slow clock-to-output at every corner
if {[llength $corners] != 1} {
  error "timing views are written one corner at a time, not for $corners"
}
read_db $build_dir/6_final.odb

# the SDC leaves the clock ports undriven here, or the view would count their driver into every arc
set ::clock_tree_built 1
set ::writing_timing_view 1
read_sdc $sdc_file
kit_settings
set_propagated_clock [all_clocks]

# the corner's own extracted wires when the hand-off has written them, else the finish stage's
read_spef [env_or SPEF $build_dir/6_final.spef]
write_timing_model -library_name ${design}_$corners -cell_name $design [env_or VIEW_DIR $build_dir]/${design}_$corners.lib
