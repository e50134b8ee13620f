set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

# technology, cells and memories
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}

# stand-in abstracts of hardened blocks
# the top links before any bank layout exists, so each block gets a pin-only
# abstract written from its synthesized netlist, and its timing from TIMING_VIEWS
foreach {block netlist} [expr {[info exists ::env(TIMING_BLOCKS)] ? $::env(TIMING_BLOCKS) : ""}] {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set abstract $::env(TIMING_WORK)/$block.stand_in.lef
    set handle [open $abstract w]
    puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO $block\n  CLASS BLOCK ;\n  SIZE 100 BY 100 ;"
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
        set bits [list $name]
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            set bits {}
            for {set index $low} {$index <= $high} {incr index} {
                lappend bits "$name\[$index\]"
            }
        }
        foreach bit $bits {
            puts $handle "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.024 0.024 ;\n    END\n  END $bit"
        }
    }
    puts $handle "END $block\nEND LIBRARY"
    close $handle
    read_lef $abstract
}

# slow corner, every flavour the flow may use
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
foreach view [expr {[info exists ::env(TIMING_VIEWS)] ? $::env(TIMING_VIEWS) : ""}] {
    read_liberty $view
}

# a view for the level above leaves out the clock port's driver
set ::writing_timing_view [info exists ::env(TIMING_MODEL)]

read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

# fanout buffering without wires
# abc leaves every flop output unbuffered, which alone costs nanoseconds on
# the wide selects, so the netlist is buffered for fanout before it is timed
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
repair_design -pre_placement

# reports
set report $::env(TIMING_REPORT)
check_setup -verbose > $report.check
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# a view of this level for the level above
# before the tree, the clock-tree figures come from unbuffered clock nets, with
# gated branches 900 ps behind the rest, so they are zeroed: the view stands for
# this level with a balanced tree and ideal clock arcs
if {$::writing_timing_view} {
    set model $::env(TIMING_MODEL)
    write_timing_model -library_name $::env(TIMING_TOP)_synth $model
    set handle [open $model]
    set text [read $handle]
    close $handle
    regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[^"]*("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[^"]*"} $text {\10.0\20.0"} text
    set handle [open $model w]
    puts -nonewline $handle $text
    close $handle
}
