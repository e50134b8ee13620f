source flow/icache_bank/setup.tcl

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
# the memories have no layout and stay empty cells.
set lyt_file [open $platform_dir/KLayout/asap7.lyt]
set lyt [read $lyt_file]
close $lyt_file
set lef_files [concat [list $lef_dir/asap7_tech_1x_201209.lef] \
  [lmap flavour {R L SL} {file normalize $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef}] \
  [lmap ram {fakeram_256x128 fakeram_32x46} {file normalize $lef_dir/$ram.lef}]]
regsub {<lef-files>.*?</lef-files>} $lyt [join [lmap lef $lef_files {string cat <lef-files> $lef </lef-files>}] ""] lyt
set lyt_file [open $build_dir/6_final.lyt w]
puts -nonewline $lyt_file $lyt
close $lyt_file

set cell_gds [lmap flavour {R L SL} {file normalize $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build_dir/6_final.def] \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
  -rd tech_file=[file normalize $build_dir/6_final.lyt] -rd out_file=[file normalize $build_dir/6_final.gds] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# figures on extracted parasitics, one corner at a time as sign-off reads them
set ::clock_tree_built 1
read_sdc $sdc_file
kit_settings
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# the kit has one RC set, which is read into each corner, since read once it leaves fast-corner hold a few ps off.
# the SDC is read again on these wires, because its port budgets count from the mean clock arrival on them
foreach pass {1 2} {
  foreach corner $corners {
    read_spef -corner [dict get $corner_names $corner] $build_dir/6_final.spef
  }
  if {$pass == 1} {
    read_sdc $sdc_file
  }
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

# hold buffers against standard-cell area, without memories, taps and fill
set cell_area 0
set hold_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers: %.1f of %.1f um2 of standard cells, %.1f%%" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
