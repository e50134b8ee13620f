yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# liberty at the slow corner
# flops take LVT alone. Logic maps over all three flavours, which left about 13%
# of the bank's cells in SLVT, under the 25% cap with room for repair and the tree.
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT SLVT} {
    lappend logic_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set cell_libs [concat $logic_libs $flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_32x46.lib $lib_dir/fakeram7_64x256.lib]

set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend liberty_args -liberty $lib
}

# fractional-drive cells crowd the pins, and sequential cells are not for abc
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# rtl
set slang_args [list --top $top --ignore-assertions -j $::env(THREADS)]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# parameters on black-box instances
# the netlist readers downstream take no parameter list on an instance, and the
# hardened block is built with its defaults anyway, so the values are dropped here.
foreach module $blackboxes {
    set cells [tee -q -s result.string dump t:$module]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
        dict set names $name 1
    }
    foreach name [dict keys $names] {
        setparam -unset $name t:$module
    }
}

# generic synthesis, flat within the level
synth -top $top -flatten -noabc
opt_clean -purge

# stable flop names
# every flop is named after the register bit it holds (data_q[3] gives data_q[3]_reg),
# so that equivalence and the scan scripts find the same names run after run.
splitnets
yosys rename -wire -suffix _reg {t:$_*FF*_}
opt_clean

# flops
# DFFHQx4 is the only kit flop with a Q output and it has no scan twin, so every
# register maps to DFFHQN and the scan swap later turns it into SDFH. The reset
# synchronizers keep their asynchronous DFFASRHQN.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFLQx4*
opt -fast

# combinational mapping
set constraints $::env(SYNTH_WORK)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
setundef -zero
abc -constr $constraints -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
tee -o $::env(SYNTH_STAT) stat -top $top {*}$liberty_args

set handle [open $::env(SYNTH_STAT)]
set stat [read $handle]
close $handle
set flavours [dict create L 0 R 0 SL 0]
foreach {line count flavour} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $stat] {
    dict incr flavours $flavour $count
}
set kit_cells [tcl::mathop::+ {*}[dict values $flavours]]
set handle [open $::env(SYNTH_STAT) a]
puts $handle [format "cells by flavour: LVT %d, RVT %d, SLVT %d (%.1f%% of %d)" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $kit_cells}] $kit_cells]
close $handle
tee -o $::env(SYNTH_WORK)/check.txt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
