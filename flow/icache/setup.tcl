source flow/lib/util.tcl

set design icache
set build_dir [file join [env_or BUILD build] $design]
set bank_dir [file join [env_or BUILD build] icache_bank]
set sdc_file [env_or SDC constraints/icache.func.sdc]
set scan_dir [env_or SCAN_DIR flow/scan]

# the bank is a hardened macro, read from its abstract and one timing view a corner
set corners [env_or CORNERS {SS}]
set extra_lefs [list $bank_dir/icache_bank.lef]
set extra_libs [dict create]
foreach corner {SS TT FF} {
  dict set extra_libs $corner [list $bank_dir/icache_bank_$corner.lib]
}
source flow/lib/kit.tcl
set_thread_count [env_or THREADS 4]

# cell straps on M5, shared by the grid and by pin placement
# 0.216 um wide: with layers made ideal on a copy of the routed strip of top-be-10-eco-rounds, the 0.12 um straps
# held the largest share of the top's IR drop (top-be-11-grid-and-gap)
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 8.64
set strap_offset 2.16

# supply mesh: wide M8 rows on short via stacks, wide M9 straps, a narrow ring in the die margin
# M8 rows at 2.0 um, the technology's largest M8 width
set row_width 2.0
set stack_cuts 5
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch_m9 6.0
set ring_width 0.4
set ring_spacing 0.1

# global-route reserve by layer
# M2 to M5 carry every cell pin and the via stacks down to the banks' M5 pins, so a quarter stays free for
# access and detours. M6 and M7 carry only long wires and land on no pin. Over a bank the router already keeps
# half of M6, because M5 below it is blocked, and a further reserve there takes one track of the remaining four
# in each cell, where the buses across the inner banks need them all.
set route_adjustment 0.25
set long_route_adjustment 0.0

# longest wire that repair leaves without a repeater. No limit binds a net that ends on a bank pin, since the
# bank's timing view sets none on its inputs, and the driver's own pin meets its slew limit however far the
# wire runs: on the routed strip of top-be-06-wide-spine 1,555 of the 3,060 bank pins read over 150 ps and
# 508 over 320 ps at SS, and the worst setup path ended on a 237 um net from the spine to u_bank0 behind one
# BUFx3 (240 ps of wire, 0.72 ns of slew at the pin). 80 um puts a repeater at least once across each bank.
set max_wire_length [env_or MAX_WIRE_LENGTH 80]

# synchronizer stages: each first stage and the flop that its output reaches through at most one inverter,
# with the nets between them
proc synchronizer_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *stage1_reg [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set nets [list $net]
    set second ""
    while {$second eq "" && [llength $nets] < 4} {
      set next ""
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          set second $load
        } elseif {[regexp {^(INV|BUF)} $master]} {
          set next [[$load findITerm Y] getNet]
        }
      }
      if {$second eq ""} {
        if {$next eq ""} {
          error "synchronizer [$inst getName] reaches no second stage"
        }
        set net $next
        lappend nets $net
      }
    }
    lappend pairs [list $inst $second $nets]
  }
  return $pairs
}

# the clients' patch comparators: the gates that the patch registers and each client's head registers reach
# before any register. Some 8,000 exclusive-or and reduction gates with three or four pins each stood at 84 to
# 85% density beside the spine's north edge, and 1,498 of the 1,573 router markers of top-be-04-spine-bands lay
# there. Each gets a site of padding on either side at every legalization, so that its pins keep free tracks.
proc comparator_cells {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[regexp {u_classify\.(patch_(line|wave|mask|client|valid|slot)|head_(addr|wave))\\?\[} [$inst getName]]} {
      lappend frontier $inst
    }
  }
  if {[llength $frontier] == 0} {
    error "no patch or head registers found for the comparator padding"
  }
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          set master [$cell getMaster]
          if {![$load isInputSignal] || [dict exists $seen $cell] || [$master isBlock] || [$master isSequential] || \
              [regexp {^(DFF|SDF|ICG|DHL|DLL|HB|TIE)} [$master getName]] || [string match clk* [$cell getName]]} {
            continue
          }
          # repair buffers pass the search on but keep no padding
          dict set seen $cell [expr {![string match BUF* [$master getName]]}]
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return [dict keys [dict filter $seen value 1]]
}

proc pad_comparators {} {
  set cells [comparator_cells]
  foreach inst $cells {
    dpl::set_padding_inst $inst 1 1
  }
  puts "comparator padding: [llength $cells] cells"
}
