# usage: DB=... PICTURE=... QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
# with CONGESTION=<global route congestion report> the picture is an overflow map instead of the layout
read_db $::env(DB)

if {![info exists ::env(CONGESTION)]} {
  set options {}
  foreach {control visible} {
    "Nets/Power" false "Nets/Ground" false "Misc/Instances/Names" true
  } {
    lappend options -display_option [list $control $visible]
  }
  # cells shorter than a pixel are not drawn, so the long strip gets at least five pixels per micron
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set pixels [expr {max(1600, int($die_width * 5))}]
  if {[info exists ::env(PIXELS)]} {
    set pixels $::env(PIXELS)
  }
  save_image -width $pixels {*}$options $::env(PICTURE)
  exit
}

# the gui's routing heat map stays empty in a session without a display, so the
# overflow of each reported gcell is painted here and written as a png by hand
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 4.0
set width [expr {int(ceil([ord::dbu_to_microns [$die xMax]] * $scale))}]
set height [expr {int(ceil([ord::dbu_to_microns [$die yMax]] * $scale))}]
set background {24 24 32}
set pixels [lrepeat $height [lrepeat $width $background]]

proc paint {x0 y0 x1 y1 colour} {
  set column0 [expr {max(0, int($x0 * $::scale))}]
  set column1 [expr {min($::width - 1, int(ceil($x1 * $::scale)) - 1)}]
  set row0 [expr {max(0, $::height - int(ceil($y1 * $::scale)))}]
  set row1 [expr {min($::height - 1, $::height - int($y0 * $::scale) - 1)}]
  for {set row $row0} {$row <= $row1} {incr row} {
    for {set column $column0} {$column <= $column1} {incr column} {
      lset ::pixels $row $column $colour
    }
  }
}

# macros in grey, banks lighter than memories
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set colour [expr {[$master getName] eq "icache_bank" ? {72 72 84} : {110 110 124}}]
  paint [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $colour
}

# overflow from one track (yellow) to eight or more (red)
set report [open $::env(CONGESTION)]
set overflow 0
set boxes 0
while {[gets $report line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> overflow]} {
    continue
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set heat [expr {min(1.0, ($overflow - 1) / 7.0)}]
    paint $x0 $y0 $x1 $y1 [list 255 [expr {int(230 * (1.0 - $heat))}] 0]
    incr boxes
  }
}
close $report
if {$boxes == 0 && [file size $::env(CONGESTION)] > 0} {
  error "no congested gcells read from $::env(CONGESTION)"
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
foreach row $pixels {
  append raw \x00 [binary format c* [concat {*}$row]]
}
set file [open $::env(PICTURE) wb]
puts -nonewline $file \x89PNG\r\n\x1a\n
puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $file [png_chunk IEND ""]
close $file
puts "congestion picture: $boxes overflowing gcells on $width x $height pixels"
