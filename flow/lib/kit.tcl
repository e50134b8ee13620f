set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# technology, cells and memories
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
  read_lef $lef_dir/$ram.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}

# timing corners
source $platform_dir/liberty_suppressions.tcl

# the kit's fast and slow views differ in a few arcs of the XOR and half-adder cells
suppress_message STA 1111
set corner_names [dict create SS slow TT typical FF fast]
define_corners {*}[lmap corner $corners {dict get $corner_names $corner}]
foreach corner $corners {
  set name [dict get $corner_names $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${corner}_nldm_220123.lib] {
      read_liberty -corner $name $lib_dir/asap7sc7p5t_$file
    }
  }

  # the memories ship one typical view, read at every corner and derated in the SDC
  foreach ram {fakeram_256x128 fakeram_32x46 fakeram7_64x256} {
    read_liberty -corner $name $lib_dir/$ram.lib
  }
  foreach lib [dict get $extra_libs $corner] {
    read_liberty -corner $name $lib
  }
}

# settings that need a linked design: wire parasitics and the cells that repair may add
proc kit_settings {} {
  source $::platform_dir/setRC.tcl

  # the kit gives M8 and M9 no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
