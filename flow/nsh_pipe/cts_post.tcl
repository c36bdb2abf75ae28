set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# the instance that drives a net, or "" for a port or an undriven net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a tree buffer whose input reaches the clock port through buffers alone, with no clock gate on the way
proc ungated {buffer} {
  while {1} {
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set buffer [driver_of $net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      return 0
    }
  }
}

# leaf nets of the ungated register tree: driven by a tree buffer, loaded by register clock pins
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [ungated $driver]} {
    lappend leaves $driver
  }
}

# Each SRAM clock pin gets two buffers of its own, fed from the net of the leaf buffer
# nearest to it, so that the SRAM is clocked with the registers around it. The pins lie
# at the far ends of the channels, 80 to 85 um from an ungated leaf: the first buffer stands
# beside the leaf and drives the way out, the second stands at the pin.
set memory_buffer [lindex $::env(CTS_BUF_LIST) end]
set buffer_master [[ord::get_db] findMaster $memory_buffer]
foreach item $::memory_clock_pins {
  lassign $item pin old_net
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set net [[$nearest findITerm A] getNet]
  set name "[[$pin getInst] getName]_clkbuf"
  foreach stage {0 1} place [list [$nearest getLocation] [list $pin_x $pin_y]] {
    set buffer [odb::dbInst_create $block $buffer_master "${name}_$stage"]
    $buffer setLocation {*}[lmap value $place { expr {int($value)} }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${stage}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  utl::info FLW 922 "[[$pin getInst] getName] clocked from beside [$nearest getName],\
    [format %.1f [expr {$nearest_distance * $to_um}]] um away"
}
global_connect
detailed_placement

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
