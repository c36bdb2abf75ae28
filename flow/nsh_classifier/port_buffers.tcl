source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set north_top [expr {$::plan::north_row + $::plan::pipe_height}]
set row_height 0.27

proc centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  set x [expr {max(0.0, min($x - [ord::dbu_to_microns [$master getWidth]] / 2.0, $::plan::die_width - 2.0))}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# port buffers, each at its pin
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ni {SIGNAL}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  lappend port_buffers $buffer
  lassign [centre [$bterm getBBox]] x y
  if {$y < $core_low + 1.0} {
    place_at $buffer $x $core_low
  } elseif {$y > $core_high - 1.0} {
    place_at $buffer $x [expr {$core_high - $row_height}]
  } elseif {$x < 1.0} {
    place_at $buffer 1.0 [expr {$row_height * floor($y / $row_height)}]
  } else {
    place_at $buffer [expr {$::plan::die_width - 1.0}] [expr {$row_height * floor($y / $row_height)}]
  }
}
utl::info FLW 841 "[llength $port_buffers] port buffers placed at their pins"

# repair may size the port buffers no more, nor remove them
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
