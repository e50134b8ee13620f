set scan_block [ord::get_db_block]
set scan_enable [[$scan_block findBTerm scan_en] getNet]

# every plain flop becomes its scan twin
# odb refuses swapMaster between masters with different pins, so each flop is
# rebuilt under its own name on the same nets, with SE on scan_en and SI left
# open for the stitch after global placement.
set swapped 0
set kept {}
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $scan_block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        if {$status ne "NONE"} {
            $scan_flop setOrient $orientation
            $scan_flop setLocation {*}$location
            $scan_flop setPlacementStatus $status
        }
        incr swapped
    } elseif {[string match DFFASRHQN* $master_name]} {
        lappend kept [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        error "scan swap: [$inst getName] is a $master_name, which has no scan twin here"
    }
}

# only the reset synchronizers stay outside the chains
foreach name $kept {
    if {![regexp {stage[0-9](\\?\[[0-9]+\\?\])?_reg$} $name]} {
        error "scan swap: $name has an asynchronous reset but is no reset synchronizer stage"
    }
}
puts "scan swap: $swapped flops swapped, [llength $kept] reset synchronizer stages kept"
