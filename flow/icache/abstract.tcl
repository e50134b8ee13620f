source flow/icache/setup.tcl

read_db $build_dir/6_final.odb

# the chip routes nothing below M8 over the strip, so whole layers are blocked
write_abstract_lef -bloat_occupied_layers [env_or VIEW_DIR $build_dir]/icache.lef
