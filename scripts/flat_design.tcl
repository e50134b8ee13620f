# shared by the flat timing and the clock table, one corner and one mode a session
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [setting CORNER]
set mode [setting MODE]
set sdc_files [setting SDC]
set top_netlist [setting TOP_NETLIST]
set bank_netlist [setting BANK_NETLIST]
set top_spef [setting TOP_SPEF]
set bank_spef [setting BANK_SPEF]
foreach file [concat $sdc_files [list $top_netlist $bank_netlist $top_spef $bank_spef]] {
  if {![file exists $file]} {
    puts "flat: missing input $file"
    exit 1
  }
}

suppress_msg 1212

# kit cells in every flavour and the memories, at this corner alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach ram {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
  read_liberty $lib_dir/$ram.lib
}

# both netlists, the banks linked from their own netlist rather than a timing view
read_verilog $bank_netlist
read_verilog $top_netlist
link_design icache
set banks [get_cells u_bank*]
if {[llength $banks] != 4} {
  puts "flat: expected four banks, found [llength $banks]"
  exit 1
}
if {[llength [get_cells u_bank0/*]] < 1000} {
  puts "flat: the banks are linked without their netlist"
  exit 1
}
read_spef $top_spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $bank_spef
}

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
foreach file $sdc_files {
  read_sdc $file
}
# the banks' memories have a typical view only and carry twice the derate, as in the bank's own constraints
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
