set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die_width [expr {[[$block getDieArea] dx] * $to_um}]
set die_height [expr {[[$block getDieArea] dy] * $to_um}]

# channels between the SRAM pairs, as the floorplan script laid them out
set ram_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] * $to_um}]
set channel $::env(MATCH_CHANNEL_WIDTH)
set half_width [expr {4 * $ram_width + 2 * $channel}]
set channels [list $ram_width [expr {3 * $ram_width + $channel}] \
  [expr {$die_width - $half_width + $ram_width}] \
  [expr {$die_width - $half_width + 3 * $ram_width + $channel}]]

# Channel c holds row registers 128c to 128c+127 and the force bits of its four banks,
# fixed after the taps, so that the placer puts the first AND level between them and the
# SRAM read pins. A region would not do: the placer fences it, and the AND level, which
# lies outside, was pushed into the central column. Read bit r leaves the north and
# south SRAMs 0.288r um above and below the middle, so register r sits halfway between
# the middle and its pins, alternately above and below, one to a row.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set middle [expr {round($die_height / 2 * [$block getDbUnitsPerMicron])}]
proc fix_in_channel {inst x y_dbu} {
  upvar block block row_height row_height site_width site_width
  set x_dbu [expr {(round($x * [$block getDbUnitsPerMicron]) / $site_width) * $site_width}]
  set row_y [expr {($y_dbu / $row_height) * $row_height}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $x_dbu && [$box xMax] > $x_dbu} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x_dbu $row_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 903 "no row in the channel for [$inst getName]"
}

set fixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_match\.u_rows\.q\\?\[([0-9]+)\\?\]} $name -> bit]} {
    set row [expr {$bit % 128}]
    set side [expr {$row % 2 ? 1 : -1}]
    set y [expr {$middle + $side * round(0.144 * $row * [$block getDbUnitsPerMicron])}]
    fix_in_channel $inst [expr {[lindex $channels [expr {$bit / 128}]] + 2.5}] $y
    incr fixed
  } elseif {[regexp {^u_match\.row_force\\?\[([0-9]+)\\?\]} $name -> bank]} {
    set y [expr {$middle + (($bank % 4) - 2) * $row_height}]
    fix_in_channel $inst [expr {[lindex $channels [expr {$bank / 4}]] + 5.5}] $y
    incr fixed
  }
}
if {$fixed != 4 * 128 + 16} {
  utl::error FLW 902 "expected 528 row registers and force bits for the channels, found $fixed"
}
