source flow/lib/util.tcl

set design $::env(DESIGN)
set view_lef $::env(VIEW_LEF)
set netlist $::env(NETLIST)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

# kit, the view's abstract and its timing view at each corner
set corners {SS TT FF}
set extra_lefs [list $view_lef]
set extra_libs [dict create]
foreach corner $corners {
  dict set extra_libs $corner [list [file join $::env(VIEW_LIB_DIR) ${design}_$corner.lib]]
}
source flow/lib/kit.tcl

# ports of the level's own netlist: name, direction and bits
set ports {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
    lappend ports [list $name $direction $msb $lsb]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $file
if {[llength $ports] == 0} {
  error "no port declarations in $netlist"
}

proc port_bits {port} {
  lassign $port name direction msb lsb
  if {$msb eq ""} {
    return [list $name]
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set index $msb} {$index != $lsb + $step} {incr index $step} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$view_lef holds no macro $design"
}
if {![$master isBlock]} {
  error "$design in $view_lef is not a block"
}
set lef_directions [dict create]
foreach mterm [$master getMTerms] {
  dict set lef_directions [$mterm getName] [string tolower [$mterm getIoType]]
}
set bit_count 0
set faults {}
foreach port $ports {
  set direction [lindex $port 1]
  foreach bit [port_bits $port] {
    incr bit_count
    if {![dict exists $lef_directions $bit]} {
      lappend faults "LEF has no pin $bit"
    } elseif {[dict get $lef_directions $bit] ne $direction} {
      lappend faults "LEF pin $bit is [dict get $lef_directions $bit], the netlist's is $direction"
    }
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $lef_directions $supply]} {
    lappend faults "LEF has no supply pin $supply"
  }
}
set signal_pins [expr {[dict size $lef_directions] - 2}]
if {$signal_pins != $bit_count} {
  lappend faults "LEF has $signal_pins signal pins, the netlist $bit_count port bits"
}
puts [format "LEF %s: block %s, %.3f x %.3f um, %d pins" $view_lef $design \
  [um [$master getWidth]] [um [$master getHeight]] [dict size $lef_directions]]

# timing views
foreach corner $corners {
  set library_name ${design}_$corner
  set library [sta::find_liberty $library_name]
  if {$library eq "NULL"} {
    lappend faults "no library $library_name read"
    continue
  }
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL"} {
    lappend faults "library $library_name has no cell $design"
    continue
  }
  set missing 0
  foreach port $ports {
    lassign $port name direction
    set liberty_port [$cell find_liberty_port $name]
    if {$liberty_port eq "NULL"} {
      lappend faults "$library_name has no port $name"
      incr missing
    } elseif {[set liberty_direction [get_property [get_lib_pins $library_name/$design/$name] direction]] ne $direction} {
      lappend faults "$library_name port $name is $liberty_direction, the netlist's is $direction"
    }
  }
  puts "Liberty $library_name: cell $design, [expr {[llength $ports] - $missing}] of [llength $ports] ports"
}

if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] faults in the views of $design"
}

# wrapper
# every port of the netlist is tied to a wrapper port of the same name, so linking binds each one
set wrapper_file [file join $work_dir ${design}_wrapper.v]
set wrapper [open $wrapper_file w]
puts $wrapper "module ${design}_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction msb lsb
  if {$msb eq ""} {
    puts $wrapper "  $direction $name;"
  } else {
    puts $wrapper "  $direction \[$msb:$lsb\] $name;"
  }
}
puts $wrapper "  $design u_view ([join [lmap port $ports {string cat . [lindex $port 0] ( [lindex $port 0] )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $wrapper_file
link_design ${design}_wrapper
set inst [[ord::get_db_block] findInst u_view]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne $design} {
  error "the wrapper's instance did not link to the block $design"
}
set unconnected {}
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    lappend unconnected [[$iterm getMTerm] getName]
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] pins of u_view stay unconnected after linking, first [lindex $unconnected 0]"
}
puts "linked ${design}_wrapper: u_view is $design with $bit_count connected pins"

# the level's own functional constraints, timed through the view at each corner
read_sdc $::env(SDC)
foreach corner $corners {
  set scene [dict get $corner_names $corner]
  foreach side {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
    if {$slack > 1e29} {
      error "no constrained path through $design at $corner ($side)"
    }
    puts [format "wrapper at %s, ideal clocks: worst %s slack %.1f ps" $corner $side [expr {$slack * 1e12}]]
  }
}
