source flow/lib/util.tcl
source flow/[env_or LEVEL icache]/setup.tcl

# one corner a session (CORNERS=SS, TT or FF), each written from its own extraction
if {[llength $corners] != 1} {
  error "parasitics are extracted one corner at a time, not for $corners"
}
read_db $build_dir/6_final.odb

# the kit's rules hold a single rc model (index 0), so every corner is extracted with it
define_process_corner -ext_model_index 0 $corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [env_or VIEW_DIR $build_dir]/${design}_$corners.spef
