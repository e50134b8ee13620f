set design $::env(DESIGN)
set corner $::env(CORNER)
set spef $::env(SPEF)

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

# the top's banks are the bank's handed-over timing view of the same corner
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(NETLIST)
link_design $design

# every warning of the reader counts, since a net that the netlist lacks is only warned about
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if {$status} {
  error "read_spef $spef: $message"
}
set warnings [regexp -all -line {^Warning} $read_log]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  error "no annotation summary from report_parasitic_annotation"
}

# a driver whose net has no load carries no wire, so extraction writes no net for it.
# These are unread input ports and the outputs of clock-tree load cells, and are counted apart.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port of the netlist"
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set load_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $load_ports]}]
}

set dangling 0
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name] && [load_count $name] == 0} {
    puts "no load: $name"
    incr dangling
  }
}
set unannotated [expr {$unannotated - $dangling}]
puts "SPEF $spef at $corner: $warnings reader warnings, $unannotated unannotated drivers with loads ($dangling without), $partial partially annotated"
if {$warnings || $unannotated || $partial} {
  puts $annotation
  error "[file tail $spef] does not annotate $design"
}
