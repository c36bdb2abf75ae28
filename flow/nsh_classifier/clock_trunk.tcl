source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
# over the M5 pair that crosses the island, which the two clocks' buffers there draw on
set island_x [expr {[::plan::channel_centre 1] - 1.36}]
set island_y [expr {($::plan::island_low + $::plan::island_high) / 2.0}]
set mouth_y [expr {$::plan::spine_low + 1.0}]
set trunk_buffer BUFx16f_ASAP7_75t_L

# Each clock climbs the clock channel from its pin: a buffer in the island at mid-height
# and one at the channel's mouth in the spine keep every segment near 90 um. They go in
# ahead of the tree, whose root is then the mouth: built from the pin, the tree had put its
# first branches beside the pin and climbed the channel again from there.
# the island, kept free during placement, is opened for the trunk
set island_box [::plan::island_inner_box]
set ::island_box $island_box
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $island_box} {
    odb::dbBlockage_destroy $blockage
  }
}

set trunk {}
foreach clock {core_clk buf_clk} {
  set net [[$block findBTerm $clock] getNet]
  set loads [lmap iterm [$net getITerms] {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  insert_buffer -buffer_cell $trunk_buffer -net [sta::find_net [$net getName]] -load_pins $loads \
    -location [list $island_x $island_y] -buffer_name ${clock}_island -net_name ${clock}_channel
  set island [[lindex [$net getITerms] 0] getInst]
  set channel [[$island findITerm Y] getNet]
  insert_buffer -buffer_cell $trunk_buffer -net [sta::find_net [$channel getName]] -load_pins $loads \
    -location [list $island_x $mouth_y] -buffer_name ${clock}_mouth -net_name ${clock}_spine
  foreach iterm [$channel getITerms] {
    if {[$iterm isInputSignal]} {
      set mouth [$iterm getInst]
    }
  }
  foreach object [list $island $mouth $net $channel] {
    $object setDoNotTouch 1
  }
  lappend trunk $island $mouth
  set ::clock_mouth($clock) $mouth
}
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus LOCKED
}
