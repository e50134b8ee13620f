set ::env(CLOCK_TREE_BUILT) 1
source scripts/flat_design.tcl
if {$check_level ne "icache"} {
  puts "port_budgets: the bank's budgets are measured where it is placed, so the check runs only at CHECK_LEVEL=icache"
  exit 1
}
set budget_file [setting BUDGETS]
set table_file [setting PORT_BUDGET_TABLE]
set instances {u_bank0 u_bank1 u_bank2 u_bank3}
set clock_name clk

proc fail {message} {
  puts "port_budgets: $message"
  exit 1
}

# budgets of this mode
package require json
set to_json {import json, sys, tomllib; print(json.dumps(tomllib.load(open(sys.argv[1], "rb"))))}
if {[catch {exec python3 -c $to_json $budget_file} text]} {
  fail "cannot read $budget_file: $text"
}
set budget_data [json::json2dict $text]
if {![dict exists $budget_data timing port]} {
  fail "$budget_file has no \[\[timing.port\]\] entry"
}
set known_keys {name modes input_ns output_ns driver load_ff against both_edges optional}
set entries {}
set number 0
foreach entry [dict get $budget_data timing port] {
  incr number
  foreach key [dict keys $entry] {
    if {$key ni $known_keys} {
      fail "entry $number of $budget_file has the key $key, which this check cannot read"
    }
  }
  if {![dict exists $entry name] || [llength [dict get $entry name]] == 0} {
    fail "entry $number of $budget_file has no port name"
  }
  if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
    continue
  }
  foreach key {input_ns output_ns} {
    if {![dict exists $entry $key]} {
      continue
    }
    set window [dict get $entry $key]
    if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]]
        || ![string is double -strict [lindex $window 1]] || [lindex $window 0] > [lindex $window 1]} {
      fail "entry $number of $budget_file has $key = $window, which is no \[min, max\] window"
    }
  }
  dict set entry number $number
  lappend entries $entry
}
if {[llength $entries] == 0} {
  fail "$budget_file has no budget for the mode $mode"
}

# bank ports
# the clock port is the reference itself and carries no budget
foreach pin [get_pins u_bank0/*] {
  set port [string range [get_full_name $pin] [string length u_bank0/] end]
  dict set port_direction $port [get_property $pin direction]
}
set clock_ports {}
foreach port [dict keys $port_direction] {
  foreach pin [get_pins -of_objects [[[sta::find_pin u_bank0/$port] term] net]] {
    if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
      lappend clock_ports $port
      break
    }
  }
}
if {$clock_ports ne [list $clock_name]} {
  fail "expected the bank's clock on $clock_name alone, found it on {$clock_ports}"
}
foreach instance [lrange $instances 1 end] {
  set ports [lmap pin [get_pins $instance/*] {string range [get_full_name $pin] [string length $instance/] end}]
  if {[lsort $ports] ne [lsort [dict keys $port_direction]]} {
    fail "$instance has other ports than u_bank0"
  }
}

proc matches {pattern port} {
  regsub {\[[0-9]+\]$} $port "" bus
  return [expr {[string match $pattern $port] || [string match $pattern $bus]}]
}

# port groups
# for each direction the first entry whose name matches a port binds it, as sign-off reads the file
set groups {}
set bound {}
foreach entry $entries {
  set number [dict get $entry number]
  set names [dict get $entry name]
  set optional [expr {[dict exists $entry optional] && [dict get $entry optional]}]
  foreach pattern $names {
    set found 0
    foreach port [dict keys $port_direction] {
      if {[matches $pattern $port]} {
        set found 1
        break
      }
    }
    if {!$found && !$optional} {
      fail "$pattern in entry $number of $budget_file matches no port of icache_bank"
    }
  }
  foreach {key direction} {input_ns input output_ns output} {
    if {![dict exists $entry $key]} {
      continue
    }
    set members {}
    foreach port [dict keys $port_direction] {
      if {[dict get $port_direction $port] ne $direction || $port in $clock_ports || [dict exists $bound $direction $port]} {
        continue
      }
      foreach pattern $names {
        if {[matches $pattern $port]} {
          lappend members $port
          dict set bound $direction $port $number
          break
        }
      }
    }
    # a catch-all entry holds whatever the named entries leave, which may be nothing
    if {[llength $members] == 0 && [lsort -unique $names] ne "*" && !$optional} {
      fail "entry $number of $budget_file ($names) leaves no $direction port to its $key"
    }
    if {[llength $members] == 0} {
      continue
    }
    lassign [dict get $entry $key] least most
    lappend groups [dict create number $number names $names direction $direction members [lsort -dictionary $members] \
      least [expr {$least * 1000.0}] most [expr {$most * 1000.0}]]
  }
}
foreach direction {input output} {
  foreach port [dict keys $port_direction] {
    if {[dict get $port_direction $port] eq $direction && $port ni $clock_ports && ![dict exists $bound $direction $port]} {
      fail "no entry of $budget_file gives $port a budget in $mode"
    }
  }
}

# The top's functional constraints make the paths from and to the chain ends false, because scan_en
# is held at 0, so those bank ports carry no arrival or required time in that mode.
set untimed_at_top [dict create func {scan_in* scan_out*}]

# times from the search
# every path query warns that clk and hclk share no period, which the constraints already bound
suppress_msg 1010
sta::worst_slack_cmd max
sta::worst_slack_cmd min
sta::find_requireds

proc clock_uncertainty {side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -to [get_clocks $::clock_name] -format full_clock
  set report [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $report -> value]} {
    fail "no clock uncertainty in the $side report to $::clock_name"
  }
  return [expr {abs($value)}]
}
set setup_uncertainty [clock_uncertainty max]
set hold_uncertainty [clock_uncertainty min]
set period [get_property [get_clocks $clock_name] period]

# data arrivals at a leaf pin launched by the bank's clock, in ps
proc arrivals {pin side} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] (\S+)} [$path tag] -> clock next] && $clock eq $::clock_name && $next ne "(clock"} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $times
}

# The required times come from the worst paths through the bank pin, as arrival plus slack at setup and
# arrival less slack at hold, because the required times that OpenSTA keeps on inner pins came out 12 ps
# later than the worst path's own at u_bank0/ret_data[5].
proc required_times {hierarchical_pin bank_pins top_pins} {
  set times [dict create max {} min {}]
  foreach path_end [find_timing_paths -path_delay min_max -through $hierarchical_pin] {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || [get_full_name $clock] ne $::clock_name || [sta::PathEnd_is_path_delay $path_end]} {
      continue
    }
    set side [sta::PathEnd_min_max $path_end]
    set slack [get_property $path_end slack]
    set pins [expr {$side eq "max" ? $bank_pins : $top_pins}]
    foreach point [get_property $path_end points] {
      if {[get_full_name [get_property $point pin]] in $pins} {
        set arrival [get_property $point arrival]
        dict lappend times $side [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        break
      }
    }
  }
  return $times
}

proc is_constant {pins} {
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      return 1
    }
  }
  return 0
}

proc leaf_pins {net direction instance} {
  set pins {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set name [get_full_name $pin]
    if {$instance eq "top" ? [regexp {^u_bank[0-9]+/} $name] : ![string match $instance/* $name]} {
      continue
    }
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  if {$instance eq "top"} {
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq [expr {$direction eq "output" ? "input" : "output"}]} {
        lappend pins [sta::find_pin [get_full_name $port]]
      }
    }
  }
  return $pins
}

# reference of each instance
# The bank's constraints count its budgets from the mean clock arrival at its registers (at_mean_arrival),
# each taken midway between its early and late arrival. The SRAMs are left out, as the bank's own sign-off leaves them.
proc midpoint {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock] && $clock eq $::clock_name} {
        dict lappend times $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2.0}]
}

set misses {}
foreach level [concat $instances strip] {
  dict set reference_sum $level 0.0
  dict set reference_count $level 0
  dict set unclocked $level 0
}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set levels strip
  if {[regexp {^(u_bank[0-9]+)/} [get_full_name $pin] -> instance]} {
    lappend levels $instance
  }
  set time [midpoint $pin]
  if {$time eq ""} {
    foreach level $levels {
      dict incr unclocked $level
    }
    continue
  }
  foreach level $levels {
    dict set reference_sum $level [expr {[dict get $reference_sum $level] + $time}]
    dict incr reference_count $level
  }
}
foreach level [concat $instances strip] {
  if {[dict get $reference_count $level] == 0} {
    fail "no register of $level is clocked by $clock_name"
  }
  dict set reference $level [expr {[dict get $reference_sum $level] / [dict get $reference_count $level]}]
  if {[dict get $unclocked $level] > 0} {
    lappend misses "[dict get $unclocked $level] of [expr {[dict get $unclocked $level] + [dict get $reference_count $level]}]\
      flip-flops of $level have no rising $clock_name edge in $mode at $corner and are left out of the reference"
  }
}
puts [format "FIGURE port_reference_ps_strip_%s_%s %.1f" $mode $corner [dict get $reference strip]]

foreach instance $instances {
  set pin_times {}
  foreach pin [leaf_pins [[[sta::find_pin $instance/$clock_name] term] net] input $instance] {
    set time [midpoint $pin]
    if {$time ne ""} {
      lappend pin_times $time
    }
  }
  if {[llength $pin_times] == 0} {
    fail "no clock arrival on the clock net inside $instance"
  }
  dict set clock_pin $instance [tcl::mathfunc::min {*}$pin_times]
  puts [format "FIGURE port_reference_ps_%s_%s_%s %.1f" $instance $mode $corner [dict get $reference $instance]]
  puts [format "FIGURE port_reference_after_clock_pin_ps_%s_%s_%s %.1f" $instance $mode $corner \
    [expr {[dict get $reference $instance] - [dict get $clock_pin $instance]}]]
}

proc literals {names} {
  return [join [lmap name $names {string cat ``$name``}] ", "]
}

# Each figure is the time that the top takes, counted as the bank's constraints count it, so each side
# is measured where it is largest for the top. An input's latest arrival is taken at the bank's first cells
# and its earliest at the top's driver. An output's setup requirement is taken at the bank's driver, with the
# top's uncertainty added back, and its hold requirement at the top's first cells.
set rows {}
foreach instance $instances {
  set ref [dict get $reference $instance]
  dict set worst $instance late ""
  dict set worst $instance early ""
  dict set miss_count $instance 0
  foreach group $groups {
    set direction [dict get $group direction]
    set least [dict get $group least]
    set most [dict get $group most]
    set timed 0
    set untimed {}
    set latest ""
    set earliest ""
    foreach port [dict get $group members] {
      set hierarchical_pin [sta::find_pin $instance/$port]
      set inner [leaf_pins [[$hierarchical_pin term] net] $direction $instance]
      set outer [leaf_pins [$hierarchical_pin net] [expr {$direction eq "input" ? "output" : "input"}] top]
      if {$direction eq "input"} {
        set late_times {}
        foreach pin $inner {
          lappend late_times {*}[arrivals $pin max]
        }
        set early_times {}
        foreach pin $outer {
          lappend early_times {*}[arrivals $pin min]
        }
        set late [expr {[llength $late_times] ? [tcl::mathfunc::max {*}$late_times] - $ref : ""}]
        set early [expr {[llength $early_times] ? [tcl::mathfunc::min {*}$early_times] - $ref : ""}]
      } else {
        set times [required_times [get_pins $instance/$port] [lmap pin $inner {get_full_name $pin}] \
          [lmap pin $outer {get_full_name $pin}]]
        set setup_times [dict get $times max]
        set hold_times [dict get $times min]
        set late [expr {[llength $setup_times] ? $period + $ref - $setup_uncertainty - [tcl::mathfunc::min {*}$setup_times] : ""}]
        set early [expr {[llength $hold_times] ? $ref + $hold_uncertainty - [tcl::mathfunc::max {*}$hold_times] : ""}]
      }

      # ports that the constraints leave untimed
      if {$late eq "" || $early eq ""} {
        set reason ""
        if {[is_constant [concat $inner $outer]]} {
          set reason constant
        } elseif {[dict exists $untimed_at_top $mode]} {
          foreach pattern [dict get $untimed_at_top $mode] {
            if {[matches $pattern $port]} {
              set reason "false path at the top"
            }
          }
        }
        if {$reason eq ""} {
          set reason "no path"
          set side [expr {$late eq "" ? ($direction eq "input" ? "no arrival" : "no setup requirement")
                                      : ($direction eq "input" ? "no early arrival" : "no hold requirement")}]
          lappend misses "$instance/$port: $side from $clock_name at the top in $mode at $corner"
          dict incr miss_count $instance
        }
        dict lappend untimed $reason $port
        puts "port_budgets: $instance/$port untimed in $mode at $corner ($reason)"
        continue
      }
      incr timed

      # margins
      set late_margin [expr {$most - $late}]
      set early_margin [expr {$early - $least}]
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $port]
      }
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early $port]
      }
      set noun [expr {$direction eq "input" ? "arrival" : "required time"}]
      if {$late_margin < 0 || $early_margin < 0} {
        dict incr miss_count $instance
      }
      if {$late_margin < 0} {
        lappend misses [format "%s/%s: late %s %.1f ps after the reference against %.0f ps (%+.1f ps) in %s at %s" \
          $instance $port $noun $late $most $late_margin $mode $corner]
      }
      if {$early_margin < 0} {
        lappend misses [format "%s/%s: early %s %.1f ps after the reference against at least %.0f ps (%+.1f ps) in %s at %s" \
          $instance $port $noun $early $least $early_margin $mode $corner]
      }
    }

    set untimed_text [join [lmap {reason ports} $untimed {format "%d, %s" [llength $ports] $reason}] "; "]
    if {$timed == 0} {
      lappend rows [list $instance [literals [dict get $group names]] $direction \
        [format "%.0f to %.0f" $least $most] [llength [dict get $group members]] $untimed_text "" "" "" "" "" ""]
      continue
    }
    set late_margin [expr {$most - [lindex $latest 0]}]
    set early_margin [expr {[lindex $earliest 0] - $least}]
    foreach {side margin port} [list late $late_margin [lindex $latest 1] early $early_margin [lindex $earliest 1]] {
      set previous [dict get $worst $instance $side]
      if {$previous eq "" || $margin < [lindex $previous 0]} {
        dict set worst $instance $side [list $margin $port]
      }
    }
    lappend rows [list $instance [literals [dict get $group names]] $direction [format "%.0f to %.0f" $least $most] \
      [llength [dict get $group members]] $untimed_text \
      [format "%.0f" [lindex $latest 0]] [format "%+.0f" $late_margin] [literals [lindex $latest 1]] \
      [format "%.0f" [lindex $earliest 0]] [format "%+.0f" $early_margin] [literals [lindex $earliest 1]]]
  }
  foreach side {late early} {
    if {[dict get $worst $instance $side] eq ""} {
      fail "no port of $instance is timed in $mode at $corner"
    }
    puts [format "FIGURE port_%s_margin_ps_%s_%s_%s %.1f" $side $instance $mode $corner [lindex [dict get $worst $instance $side] 0]]
  }
}

# table
set title "Port budgets in $mode at $corner"
file mkdir [file dirname $table_file]
set out [open $table_file w]
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "Each figure counts from the mean clock arrival at the flip-flops of its own bank instance, each flip-flop"
puts $out "taken midway between its early and late arrival, as the bank's constraints count their budgets with"
puts $out "``at_mean_arrival``. The SRAMs are left out of the mean. The clock pin column is the arrival at the"
puts $out "first cell inside the instance, taken the same way. The mean over every flip-flop of the strip is"
puts $out [format "%.0f ps." [dict get $reference strip]]
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
set reference_rows [list [list Instance "Clock pin (ps)" "Reference (ps)" "Reference after clock pin (ps)" Flip-flops \
  "Flip-flops without a rising edge"]]
foreach instance $instances {
  lappend reference_rows [list $instance [format %.0f [dict get $clock_pin $instance]] [format %.0f [dict get $reference $instance]] \
    [format %.0f [expr {[dict get $reference $instance] - [dict get $clock_pin $instance]}]] [dict get $reference_count $instance] \
    [dict get $unclocked $instance]]
}
foreach row $reference_rows {
  set marker "*"
  foreach value $row {
    puts $out "   $marker - $value"
    set marker " "
  }
}
puts $out ""
puts $out "Late figures are the latest arrival at an input, at the bank's first cells, and the setup requirement"
puts $out "at an output, at the bank's driver with the top's [format %.0f $setup_uncertainty] ps uncertainty added back."
puts $out "Early figures are the earliest arrival at an input, at the top's driver, and the hold requirement at"
puts $out "an output, at the top's first cells with its [format %.0f $hold_uncertainty] ps uncertainty added back."
puts $out "The early margin is the figure less the least budget. Pessimism of the shared clock path is not removed."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
set headings [list Instance Ports Direction "Budget (ps)" Count Untimed "Latest (ps)" "Late margin (ps)" "Latest port" \
  "Earliest (ps)" "Early margin (ps)" "Earliest port"]
foreach row [concat [list $headings] $rows] {
  set marker "*"
  foreach value $row {
    puts $out "   $marker - $value"
    set marker " "
  }
}
close $out
puts "port_budgets: written to $table_file"

foreach miss $misses {
  puts "port_budgets: $miss"
}
foreach instance $instances {
  if {[dict get $miss_count $instance] > 0} {
    lassign [dict get $worst $instance late] late_margin late_port
    lassign [dict get $worst $instance early] early_margin early_port
    puts [format "port_budgets: %s misses on %d ports in %s at %s, late margin %+.1f ps at %s, early margin %+.1f ps at %s" \
      $instance [dict get $miss_count $instance] $mode $corner $late_margin $late_port $early_margin $early_port]
  }
}
if {[llength $misses] > 0} {
  puts "port_budgets: [llength $misses] misses in $mode at $corner"
  exit 1
}
puts "port_budgets: every budget met in $mode at $corner"
