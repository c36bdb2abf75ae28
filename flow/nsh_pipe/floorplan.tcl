set block [ord::get_db_block]
set die [$block getDieArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die_width [expr {[$die dx] * $to_um}]
set die_height [expr {[$die dy] * $to_um}]

# memories by master
set match_rams {}
set action_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend match_rams [$inst getName] }
    fakeram7_128x64 { lappend action_rams [$inst getName] }
  }
}
set match_rams [lsort -dictionary $match_rams]
if {[llength $match_rams] != 16 || [llength $action_rams] != 1} {
  utl::error FLW 901 "expected 16 match and 1 action SRAM, found [llength $match_rams] and [llength $action_rams]"
}

set match_master [[$block findInst [lindex $match_rams 0]] getMaster]
set ram_width [expr {[$match_master getWidth] * $to_um}]
set ram_height [expr {[$match_master getHeight] * $to_um}]
set channel $::env(MATCH_CHANNEL_WIDTH)

# The kit's SRAM pins lie 60 nm off a 48 nm M4 track step. The mirrored south row starts
# 24 nm up and the north row on a multiple of 48 nm, so every pin lands on a track.
set track_step 0.048
set south_y 0.024
set north_y [expr {floor(($die_height - $ram_height) / $track_step) * $track_step}]

# west and east halves, two channels each
set half_width [expr {4 * $ram_width + 2 * $channel}]
set west_channels [list $ram_width [expr {3 * $ram_width + $channel}]]
set east_channels [list \
  [expr {$die_width - $half_width + $ram_width}] \
  [expr {$die_width - $half_width + 3 * $ram_width + $channel}]]
set channels [concat $west_channels $east_channels]

# Key byte k goes to channel k / 4, whose row registers AND the four SRAMs of bytes
# 4c to 4c+3. Pins face the channel; the south row is mirrored so that its read data,
# like the north row's, leaves near the middle of the channel.
foreach name $match_rams {
  set index [lsearch -exact $match_rams $name]
  set channel_left [lindex $channels [expr {$index / 4}]]
  set east_side [expr {$index % 2}]
  set north [expr {($index % 4) < 2}]
  if {$east_side} {
    set x [expr {$channel_left + $channel}]
  } else {
    set x [expr {$channel_left - $ram_width}]
  }
  if {$north} {
    set y $north_y
    set orientation [expr {$east_side ? "R0" : "MY"}]
  } else {
    set y $south_y
    set orientation [expr {$east_side ? "MX" : "R180"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# action SRAM at the south edge of the central column, pins facing west
set action [lindex $action_rams 0]
set action_master [[$block findInst $action] getMaster]
set action_width [expr {[$action_master getWidth] * $to_um}]
set center_x [expr {$die_width / 2}]
place_macro -macro_name $action -location [list [expr {$center_x - $action_width / 2}] 0.0] \
  -orientation R0 -exact

foreach name [concat $match_rams $action_rams] {
  [$block findInst $name] setPlacementStatus FIRM
}
