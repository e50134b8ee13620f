# usage: DB=... PICTURE=... QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
read_db $::env(DB)

set options {}
foreach {control visible} {
  "Nets/Power" false "Nets/Ground" false "Misc/Instances/Names" true
} {
  lappend options -display_option [list $control $visible]
}
# cells shorter than a pixel are not drawn, so the long strip gets at least five pixels per micron
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set pixels [expr {max(1600, int($die_width * 5))}]
save_image -width $pixels {*}$options $::env(PICTURE)
