source flow/lib/util.tcl

# one corner a session, as for the flow's timing views
set database [env_or DB ""]
set out_dir [env_or OUT ""]
set corner [env_or CORNER SS]
if {$database eq "" || $out_dir eq ""} {
  error "export_views: DB and OUT must be set"
}
if {![file exists $database]} {
  error "export_views: no database $database"
}
file mkdir $out_dir

set corners [list $corner]
set extra_lefs {}
set extra_libs [dict create $corner [env_or EXTRA_LIBS ""]]
source flow/lib/kit.tcl

read_db $database
set design [[ord::get_db_block] getName]
kit_settings

# the netlist once, parasitics for each corner
if {$corner eq "SS"} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out_dir/$design.v
}
estimate_parasitics -placement -spef_file $out_dir/${design}_$corner.spef
if {![file exists $out_dir/${design}_$corner.spef]} {
  error "export_views: no parasitics written for $design at $corner"
}
puts "export_views: $design at $corner to $out_dir"
