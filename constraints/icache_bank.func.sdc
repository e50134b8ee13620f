set_units -time ps -capacitance fF

# cache clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan control
# functional mode holds the clock-gate test enable low, and the flow sets
# ::free_scan_controls to leave it free so that shift paths get hold repair
if {![info exists ::free_scan_controls] || !$::free_scan_controls} {
    # clock gates then follow their functional enables
    set_case_analysis 0 [get_ports scan_en]
}

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
# the late side of the same typical-view margin
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# drivers and loads
# the clock port keeps its driver unless a timing view is being written, because
# write_timing_model would count that driver into every arc of the view.
if {[info exists ::writing_timing_view] && $::writing_timing_view} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]
set_load 10 [get_ports {miss_valid miss_tag* miss_set* miss_entry* miss_client* miss_wave*}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc input_budget {clock delay ports} {
    set_input_delay {*}$clock -max $delay $ports
    set_input_delay {*}$clock -min 0 $ports
}

proc output_budget {clock delay ports} {
    set_output_delay {*}$clock -max $delay $ports
    set_output_delay {*}$clock -min 0 $ports
}

# request crossbar
input_budget $outside 500 [get_ports {req_valid req_tag* req_set* req_half req_client* req_wave*}]
output_budget $outside 500 [get_ports req_credit]

# return crossbar
input_budget $outside 300 [get_ports ret_pop]
output_budget $outside 600 [get_ports {ret_head_valid ret_head_client* ret_next_valid ret_next_client*}]
output_budget $outside 500 [get_ports {ret_data* ret_wave* ret_tag* ret_set* ret_half}]

# l2 miss and fill
input_budget $outside 450 [get_ports miss_ready]
output_budget $outside 550 [get_ports {miss_valid miss_tag* miss_set* miss_entry* miss_client* miss_wave*}]
input_budget $outside 500 [get_ports {fill_valid fill_entry* fill_last fill_data*}]

# sequencer and error injection
input_budget $outside 450 [get_ports {cmd_valid cmd_op cmd_tag* cmd_set* inject_tag inject_data}]
output_budget $outside 500 [get_ports {cmd_done bank_idle init_done err_tag err_data}]

# reset and scan enable
input_budget $outside 300 [get_ports rst_n]
input_budget $outside 375 [get_ports scan_en]

# chain ends
# the top passes them straight between its west-edge pins and the bank, so on
# top of the top's own 375 and 420 ps they carry up to 470 um of strip wire
input_budget $outside 650 [get_ports scan_in*]
output_budget $outside 700 [get_ports scan_out*]
