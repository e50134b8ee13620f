source flow/icache_bank/setup.tcl

read_db $build_dir/[env_or ABSTRACT_SOURCE 3_place].odb

# the top routes nothing below M6 over the bank, so whole layers are blocked
write_abstract_lef -bloat_occupied_layers $build_dir/icache_bank.lef
