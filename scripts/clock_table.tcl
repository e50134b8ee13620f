# run by sta in functional mode, one corner a session
set ::env(CLOCK_TREE_BUILT) 1
source scripts/flat_design.tcl
source [expr {[info exists ::env(CLOCK_TARGETS)] ? $::env(CLOCK_TARGETS) : "scripts/clock_targets.tcl"}]
if {![dict exists $declared_bank_latency $corner]} {
  puts "clock_table: no declared bank latency for $corner"
  exit 1
}
set declared [dict get $declared_bank_latency $corner]
set table_file [setting CLOCK_TABLE]
set hold_prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set levels {u_bank0 u_bank1 u_bank2 u_bank3 top}

proc level_of {name} {
  if {[regexp {^(u_bank[0-3])/} $name -> bank]} {
    return $bank
  }
  return top
}

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || ![string is double $time] || abs($time) > 1e6} {
    puts "clock_table: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $time
}

# sinks: flop clock pins, clock gates left out, and every SRAM clock pin
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $memories] != 27} {
  puts "clock_table: expected 27 SRAMs, found [llength $memories]"
  exit 1
}
foreach memory $memories {
  lappend sinks [get_pins [get_full_name $memory]/clk]
}
set sinks [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sinks]

# insertion delay by level
foreach level $levels {
  dict set earliest $level 1e9
  dict set latest $level -1e9
  dict set count $level 0
}
foreach pin $sinks {
  set level [level_of [get_full_name $pin]]
  set time [arrival $pin]
  dict set earliest $level [expr {min([dict get $earliest $level], $time)}]
  dict set latest $level [expr {max([dict get $latest $level], $time)}]
  dict incr count $level
}
set strip_earliest [tcl::mathfunc::min {*}[dict values $earliest]]
set strip_latest [tcl::mathfunc::max {*}[dict values $latest]]
set skew [expr {$strip_latest - $strip_earliest}]

# achieved bank latency: the earliest arrival at the cells on the bank's clock port net
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set first 1e9
  foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set first [expr {min($first, [arrival $pin])}]
  }
  if {$first >= 1e9} {
    puts "clock_table: nothing on the clock net of $bank"
    exit 1
  }
  dict set achieved $bank $first
}

# hold buffers by the name the repair gives them, against every cell of the level
set cell_area [dict create]
foreach level $levels {
  dict set total_area $level 0.0
  dict set hold_area $level 0.0
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![dict exists $cell_area $master]} {
    set area 0.0
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell ne ""} {
      set area [get_property $lib_cell area]
    }
    dict set cell_area $master $area
  }
  set area [dict get $cell_area $master]
  if {[string match fakeram* $master]} {
    continue
  }
  set level [level_of [get_full_name $cell]]
  dict set total_area $level [expr {[dict get $total_area $level] + $area}]
  if {[string match $hold_prefix* [get_property $cell name]]} {
    dict set hold_area $level [expr {[dict get $hold_area $level] + $area}]
  }
}

# table and verdict
set failures {}
set rows {}
foreach level $levels {
  set hold_pct [expr {100.0 * [dict get $hold_area $level] / [dict get $total_area $level]}]
  set declared_text ""
  set achieved_text ""
  set difference_text ""
  if {$level ne "top"} {
    set difference [expr {[dict get $achieved $level] - $declared}]
    set declared_text [format %.0f $declared]
    set achieved_text [format %.0f [dict get $achieved $level]]
    set difference_text [format %+.0f $difference]
    puts [format "FIGURE bank_latency_ps_%s_%s %.1f" $level $corner [dict get $achieved $level]]
    if {abs($difference) > $latency_tolerance} {
      lappend failures "$level latency [format %.0f [dict get $achieved $level]] ps against $declared ps declared"
    }
  }
  lappend rows [list $level [dict get $count $level] $declared_text $achieved_text $difference_text \
    [format %.0f [dict get $earliest $level]] [format %.0f [dict get $latest $level]] [format %.2f $hold_pct]]
  puts [format "FIGURE insertion_min_ps_%s_%s %.1f" $level $corner [dict get $earliest $level]]
  puts [format "FIGURE insertion_max_ps_%s_%s %.1f" $level $corner [dict get $latest $level]]
  puts [format "FIGURE hold_buffer_pct_%s_%s %.2f" $level $corner $hold_pct]
  if {$hold_pct >= $hold_buffer_limit_pct} {
    lappend failures "$level hold buffers [format %.1f $hold_pct]% of cell area"
  }
}
lappend rows [list strip [llength $sinks] "" "" "" [format %.0f $strip_earliest] [format %.0f $strip_latest] ""]
puts [format "FIGURE flat_insertion_max_ps_%s %.1f" $corner $strip_latest]
puts [format "FIGURE flat_clock_skew_ps_%s %.1f" $corner $skew]
if {$strip_latest > $insertion_limit} {
  lappend failures "insertion [format %.0f $strip_latest] ps over $insertion_limit ps"
}
if {$skew > $skew_limit} {
  lappend failures "skew [format %.0f $skew] ps over $skew_limit ps"
}

set headings [list Instance Sinks "Declared (ps)" "Achieved (ps)" "Difference (ps)" "Earliest sink (ps)" "Latest sink (ps)" "Hold buffers (%)"]
set title "Clock table at $corner, skew [format %.0f $skew] ps over [llength $sinks] flip-flop and SRAM clock pins"
file mkdir [file dirname $table_file]
set out [open $table_file w]
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach row [concat [list $headings] $rows] {
  set marker "*"
  foreach value $row {
    puts $out "   $marker - $value"
    set marker " "
  }
}
close $out
puts "clock_table: written to $table_file"

foreach failure $failures {
  puts "clock_table: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
