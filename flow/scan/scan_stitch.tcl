set scan_block [ord::get_db_block]

# chains of each level by clock port
# the top's chains 0 to 15 run through the banks, whose ports the rtl already
# joins to scan_in and scan_out, so only the top's own flops are stitched here.
set chain_plan [dict create \
    icache_bank {clk {0 1 2 3}} \
    icache {clk {16 17 18 19} ahb_hclk {20}}]
set design_name [$scan_block getName]
if {![dict exists $chain_plan $design_name]} {
    error "scan stitch: no chain plan for $design_name"
}

# clock port behind a flop, through clock gates and buffers
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            return [scan_clock_port [$inst findITerm CLK]]
        }
        if {[string match BUF* $master_name]} {
            return [scan_clock_port [$inst findITerm A]]
        }
        error "scan stitch: clock of [[$iterm getInst] getName] passes through [$inst getName] ($master_name)"
    }
    error "scan stitch: clock of [[$iterm getInst] getName] has no driver"
}

# the flop whose D a net reaches, directly or through the buffers and inverters that placement may add
proc scan_follower {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[regexp {^(BUF|INV)} $master_name]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_centre {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# scan flops by clock port
set domains [dict create]
foreach inst [$scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] is stitched already"
    }
    dict lappend domains [scan_clock_port [$inst findITerm CLK]] $inst
}
foreach port [dict keys $domains] {
    if {![dict exists $chain_plan $design_name $port]} {
        error "scan stitch: flops on $port, which has no chains in the plan for $design_name"
    }
}

# serpentine through the core in columns, west to east
# the column width is the spacing that makes a snake through evenly spread
# flops about as short as a good tour, so a cut into equal runs gives chains
# that each cover one stretch of the block.
set core [$scan_block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set summary {}
dict for {port flops} $domains {
    set chains [dict get $chain_plan $design_name $port]
    set count [llength $flops]
    set column [expr {max([ord::microns_to_dbu 2.0], sqrt(3.0 * $core_width * $core_height / $count))}]

    set keyed {}
    foreach inst $flops {
        lassign [scan_centre $inst] x y
        set index [expr {int(($x - [$core xMin]) / $column)}]
        set rank [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $rank $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # synchronizer stages stay in pairs
    # a first stage is followed by its own second stage, so its output feeds
    # nothing but that flop and no chain ends on it.
    set first_stages {}
    set second_stages {}
    foreach inst $order {
        if {[string match *stage1_reg [$inst getName]]} {
            set second [scan_follower [[$inst findITerm QN] getNet]]
            if {$second eq ""} {
                error "scan stitch: no second stage follows [$inst getName]"
            }
            set order [lsearch -all -inline -not -exact $order $second]
            set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
            lappend first_stages $inst
            lappend second_stages $second
        }
    }

    # chain ends at the ports
    # each chain ends at the flop nearest its scan_out pin and starts at the one
    # nearest its scan_in pin, because scan_out is held to a functional output
    # budget. Synchronizer stages never serve as ends, so their pairs stay whole.
    set ends [dict create]
    foreach side {out in} {
        foreach chain $chains {
            set pin [scan_port_centre $scan_block "scan_$side\[$chain\]"]
            set nearest ""
            foreach inst $order {
                if {$inst in $first_stages || $inst in $second_stages} {
                    continue
                }
                set distance [scan_distance $pin [scan_centre $inst]]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $inst
                    set nearest_distance $distance
                }
            }
            if {$nearest eq ""} {
                error "scan stitch: no flop on $port is free to end chain $chain at scan_$side"
            }
            dict set ends $chain $side $nearest
            set order [lsearch -all -inline -not -exact $order $nearest]
        }
    }
    set count [llength $order]

    # equal runs, with no cut right after a first stage
    set cuts {}
    set chain_count [llength $chains]
    for {set chain 1} {$chain < $chain_count} {incr chain} {
        set cut [expr {($count * $chain + $chain_count - 1) / $chain_count}]
        while {[lindex $order [expr {$cut - 1}]] in $first_stages} {
            incr cut
        }
        lappend cuts $cut
    }
    lappend cuts $count

    set start 0
    foreach chain $chains cut $cuts {
        set run [lrange $order $start [expr {$cut - 1}]]
        set start $cut
        set scan_in_name "scan_in\[$chain\]"
        set scan_out_name "scan_out\[$chain\]"

        # the run goes whichever way puts its ends nearer the chain's end flops
        set entry [scan_port_centre $scan_block $scan_in_name]
        set exit [scan_port_centre $scan_block $scan_out_name]
        set first [dict get $ends $chain in]
        set last [dict get $ends $chain out]
        set head [scan_centre $first]
        set tail [scan_centre $last]
        set forward [expr {[scan_distance $head [scan_centre [lindex $run 0]]] + [scan_distance [scan_centre [lindex $run end]] $tail]}]
        set backward [expr {[scan_distance $head [scan_centre [lindex $run end]]] + [scan_distance [scan_centre [lindex $run 0]] $tail]}]
        if {$backward < $forward} {
            set run [lreverse $run]
            foreach inst $first_stages {
                set at [lsearch -exact $run $inst]
                if {$at > 0} {
                    set run [lreplace $run [expr {$at - 1}] $at $inst [lindex $run [expr {$at - 1}]]]
                }
            }
        }
        set run [concat [list $first] $run [list $last]]

        # stitch: scan_in, each QN to the next SI, last QN to scan_out
        set previous [[$scan_block findBTerm $scan_in_name] getNet]
        set length 0
        set wire 0
        set here $entry
        foreach inst $run {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            set wire [expr {$wire + [scan_distance $here [scan_centre $inst]]}]
            set here [scan_centre $inst]
            incr length
        }
        set wire [expr {$wire + [scan_distance $here $exit]}]

        # scan_out is tied low in the rtl: its buffer now takes the last QN,
        # otherwise the port moves onto that net and the tie goes
        set output [[$scan_block findBTerm $scan_out_name] getNet]
        set driver ""
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set tie [[$driver findITerm A] getNet]
            [$driver findITerm A] connect $previous
        } else {
            set bterm [$scan_block findBTerm $scan_out_name]
            set tie $output
            $bterm disconnect
            $bterm connect $previous
        }
        set tie_loads 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isInputSignal]} {
                incr tie_loads
            }
        }
        if {$tie_loads == 0 && [llength [$tie getBTerms]] == 0} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }

        lappend summary [format "chain %2d on %-8s %5d flops, %d inversions, about %.0f um of wire, ends %.1f and %.1f um from its ports" \
            $chain $port $length $length [ord::dbu_to_microns $wire] \
            [ord::dbu_to_microns [scan_distance $entry $head]] [ord::dbu_to_microns [scan_distance $tail $exit]]]
    }
}

# the chains invert once per flop, since SDFH has only QN
foreach line $summary {
    puts "scan stitch: $line"
}
