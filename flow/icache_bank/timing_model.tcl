source flow/icache_bank/setup.tcl

# one corner a session (CORNERS=SS, TT or FF), since a view written with several loaded gets the slow clock-to-output at every corner
if {[llength $corners] != 1} {
  error "timing views are written one corner at a time, not for $corners"
}
read_db $build_dir/[env_or ABSTRACT_SOURCE 3_place].odb

# the SDC leaves the clock port undriven here, or the view would count its driver into every arc
set ::writing_timing_view 1
read_sdc $sdc_file
kit_settings
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corners -cell_name $design $build_dir/${design}_$corners.lib
