# shared by the flat timing and the clock table, one corner and one mode a session
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set"
    exit 1
  }
  return $::env($name)
}

# icache times both levels flat, icache_bank the bank alone
set check_level [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne "" ? $::env(CHECK_LEVEL) : "icache"}]
if {$check_level ni {icache icache_bank}} {
  puts "flat: no level $check_level"
  exit 1
}
set figure_prefix [expr {$check_level eq "icache" ? "flat" : "bank"}]
set corner [setting CORNER]
set mode [setting MODE]
set sdc_files [setting SDC]
set bank_netlist [setting BANK_NETLIST]
set bank_spef [setting BANK_SPEF]
set inputs [concat $sdc_files [list $bank_netlist $bank_spef]]
if {$check_level eq "icache"} {
  set top_netlist [setting TOP_NETLIST]
  set top_spef [setting TOP_SPEF]
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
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

# the banks are linked from their own netlist rather than a timing view
read_verilog $bank_netlist
if {$check_level eq "icache"} {
  read_verilog $top_netlist
}
link_design $check_level
set banks {}
if {$check_level eq "icache"} {
  set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
  if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
    puts "flat: expected the banks u_bank0 to u_bank3, found $banks"
    exit 1
  }
  if {[llength [get_cells u_bank0/*]] < 1000} {
    puts "flat: the banks are linked without their netlist"
    exit 1
  }
}

# parasitics of every copy, each bank's from the one bank extraction
proc read_parasitics {} {
  if {$::check_level eq "icache"} {
    read_spef $::top_spef
    foreach bank $::banks {
      read_spef -path $bank $::bank_spef
    }
  } else {
    read_spef $::bank_spef
  }
}

# The parasitics are read ahead of the constraints, so that the port budgets count from the mean clock arrival
# on real wires, and again after them, because a load set after read_spef is timed wrongly until it is read again.
read_parasitics
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]

# OpenSTA drops the kit's clock gates' unconditioned rising arc once SE is known to be 1. In shift mode their SE pins
# are therefore held at 0, ahead of the constraints so that the mean clock arrival counts every register. The scan flops
# still see scan_en at 1, every arc of a gate stays enabled while ENA is unknown, and warning 1521 would name each pin.
if {$mode eq "shift"} {
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICGx*"] -filter "name == SE"]
  puts "flat: SE held at 0 on [llength $gate_enables] clock gates in shift mode"
  suppress_msg 1521
  set_case_analysis 0 $gate_enables
}

foreach file $sdc_files {
  read_sdc $file
}
# the banks' memories have a typical view only and carry twice the derate, as in the bank's own constraints
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
read_parasitics

# a loaded net without parasitics would be timed as a bare pin and stops the check.
# clock-tree dummy loads and unused memory outputs drive nothing and are let through.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts $annotation
  puts "flat: cannot read the parasitic annotation report"
  exit 1
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [sta::find_pin $name]]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend unannotated [get_full_name $net]
      break
    }
  }
}
puts "flat: [llength $unannotated] loaded nets without parasitics"
if {[llength $unannotated] > 0} {
  puts "flat: no parasitics on [lrange $unannotated 0 9] in $mode at $corner"
  exit 1
}

# registers without a rising clock edge
# a register that no clock edge reaches drops out of every check without a warning
sta::worst_slack_cmd max
set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set clocked 0
  while {!$clocked && [$paths has_next]} {
    set clocked [string match {* (clock *} [[$paths next] tag]]
  }
  $paths finish
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "flat: [llength $unclocked] of [llength $clock_pins] register clock pins have no rising clock arrival in $mode at $corner"
if {[llength $unclocked] > 0} {
  puts "flat: unclocked [lrange $unclocked 0 9]"
}
if {[llength $unclocked] > 5} {
  puts "flat: more than 5 register clock pins have no rising clock arrival in $mode at $corner"
  exit 1
}
