source flow/icache/setup.tcl

read_db $build_dir/[env_or FINISH_SOURCE 5_eco].odb

# fill
# plain fillers of every flavour, because the placer matches each gap to its neighbours' implant,
# and no decap cells, because those placed after routing can break spacing to the wires
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# power vias within the memories' supply bars
source flow/lib/power_vias.tcl
narrow_power_vias

# database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/6_final.v

# stream
# a run-time copy of the technology file names the LEFs by full path, because the platform's
# copy names them relative to the DEF and the GDS would silently lose its vias.
# the bank's own layout is merged in as its cell once the bank has been streamed, and until then the
# bank stays an empty cell like the memories, which have no layout.
set lyt_file [open $platform_dir/KLayout/asap7.lyt]
set lyt [read $lyt_file]
close $lyt_file
set lef_files [concat [list [file normalize $lef_dir/asap7_tech_1x_201209.lef]] \
  [lmap flavour {R L SL} {file normalize $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef}] \
  [lmap ram {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {file normalize $lef_dir/$ram.lef}] \
  [lmap lef $extra_lefs {file normalize $lef}]]
regsub {<lef-files>.*?</lef-files>} $lyt [join [lmap lef $lef_files {string cat <lef-files> $lef </lef-files>}] ""] lyt
set lyt_file [open $build_dir/6_final.lyt w]
puts -nonewline $lyt_file $lyt
close $lyt_file

set layouts [lmap flavour {R L SL} {file normalize $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
set bank_gds $bank_dir/6_final.gds
if {[file exists $bank_gds]} {
  lappend layouts [file normalize $bank_gds]
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
} else {
  puts "no bank layout at $bank_gds, the bank stays an empty cell"
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*|icache_bank}
}
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build_dir/6_final.def] \
  -rd in_files=[join $layouts " "] -rd seal_file= -rd layer_map= \
  -rd tech_file=[file normalize $build_dir/6_final.lyt] -rd out_file=[file normalize $build_dir/6_final.gds] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# figures on extracted parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
kit_settings
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# the kit has one RC set, which is read into each corner, since read once it leaves fast-corner hold a few ps off
foreach corner $corners {
  read_spef -corner [dict get $corner_names $corner] $build_dir/6_final.spef
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/6_final.timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/6_final.timing.rpt
