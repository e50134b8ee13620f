# pdngen sizes an M4-to-M5 via to the memory's supply bar, 0.096 um tall, and a lone M4 shape of
# that height breaks M4.W.3 (no even multiple of the 0.024 um minimum width). Such vias are cut
# down to 0.072 um about their centre, which keeps them inside the bar, with as many cut rows
# as still fit with the 0.011 um enclosure.
proc narrow_power_vias {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set step [expr {round(0.024 * $dbu)}]
  set enclosure [expr {round(0.011 * $dbu)}]
  set narrowed 0
  foreach via [$block getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} {
      continue
    }
    set height [expr {[$params getNumCutRows] * [$params getYCutSize] \
      + ([$params getNumCutRows] - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
    set width [expr {[$params getNumCutCols] * [$params getXCutSize] \
      + ([$params getNumCutCols] - 1) * [$params getXCutSpacing] + 2 * [$params getXBottomEnclosure]}]
    if {$height % (2 * $step) != 0 || $width > round(0.480 * $dbu)} {
      continue
    }

    set height [expr {$height - $step}]
    set rows [$params getNumCutRows]
    while {$rows > 1 && $rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * $enclosure > $height} {
      incr rows -1
    }
    $params setNumCutRows $rows
    $params setYBottomEnclosure [expr {($height - $rows * [$params getYCutSize] - ($rows - 1) * [$params getYCutSpacing]) / 2}]
    $via setViaParams $params
    puts "narrowed [$via getName]: M4 [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, $rows cut rows"
    incr narrowed
  }
  return $narrowed
}
