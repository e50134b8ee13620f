set_units -time ps -capacitance fF

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan control
# shift mode holds the scan enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
# the chain ends cross the strip to the top's west edge, which leaves the tester
# 3 ns at the top's pins and about 0.5 ns for the wire
input_budget $outside 3500 [get_ports scan_in*]
output_budget $outside 3500 [get_ports scan_out*]

# functional ports
input_budget $outside 3000 [get_ports {rst_n req_valid req_tag* req_set* req_half req_client* req_wave* ret_pop}]
input_budget $outside 3000 [get_ports {miss_ready fill_* cmd_valid cmd_op cmd_tag* cmd_set* inject_*}]
output_budget $outside 3000 [get_ports {req_credit ret_head_* ret_next_* ret_data* ret_wave* ret_tag* ret_set* ret_half}]
output_budget $outside 3000 [get_ports {miss_valid miss_tag* miss_set* miss_entry* miss_client* miss_wave* cmd_done bank_idle init_done err_*}]
