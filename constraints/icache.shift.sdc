set_units -time ps -capacitance fF

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan and test control
# shift mode holds the scan enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed, so both resets come straight from their ports
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the overlay and patch SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
# the late side of the same typical-view margin
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
# the clock ports keep their driver unless a timing view is being written, because
# write_timing_model would count that driver into every arc of the view.
if {[info exists ::writing_timing_view] && $::writing_timing_view} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]
set_load 10 [get_ports l2_req_*]

# port budgets
source /opt/signoff/sdc.tcl
set cache_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

proc input_budget {clock delay ports} {
    set_input_delay {*}$clock -max $delay $ports
    set_input_delay {*}$clock -min 0 $ports
}

proc output_budget {clock delay ports} {
    set_output_delay {*}$clock -max $delay $ports
    set_output_delay {*}$clock -min 0 $ports
}

# scan chains
# chain 20 shifts on the fabric clock, chains 0 to 19 on the cache clock
set cache_scan_in {}
set cache_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend cache_scan_in [get_ports "scan_in\[$chain\]"]
    lappend cache_scan_out [get_ports "scan_out\[$chain\]"]
}
input_budget $cache_outside 3000 $cache_scan_in
output_budget $cache_outside 3000 $cache_scan_out
input_budget $fabric_outside 3000 [get_ports {scan_in[20]}]
output_budget $fabric_outside 3000 [get_ports {scan_out[20]}]

# cache-clock ports
input_budget $cache_outside 3000 [get_ports {rst_n scan_en test_mode cl*_req_valid cl*_req_addr* cl*_req_wave* cl*_ret_credit}]
input_budget $cache_outside 3000 [get_ports {l2_req_ready l2_fill_*}]
output_budget $cache_outside 3000 [get_ports {cl*_req_ready cl*_ret_valid cl*_ret_data* cl*_ret_wave* cl*_ret_addr*}]
output_budget $cache_outside 3000 [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_req_client* l2_req_wave*}]

# fabric-clock ports
input_budget $fabric_outside 3000 [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
output_budget $fabric_outside 3000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# clock domain crossings
# the two shift clocks come from separate tester channels and no shift path
# crosses between them, so a functional crossing (the raw cache reset among them,
# with its synchronizer bypassed) need only settle within one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk]
# the same bound on the crossings back to the fabric clock
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks hclk]
# the shift clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same for the crossing back to the fabric clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
