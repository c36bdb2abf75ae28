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
# The row pieces beside an SRAM are fed by one VDD strap each, since the SRAM's halo
# cuts the others. The second buffer, which drives only the pin, is a small one and stands
# on that strap, to keep the drop in the thin rails low.
set memory_buffers [list [lindex $::env(CTS_BUF_LIST) end] BUFx8_ASAP7_75t_L]
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

# the grid makes no via inside an SRAM's halo (flow/nsh_pipe/pdn.tcl)
set halos {}
set halo_x [ord::microns_to_dbu 2.0]
set halo_y [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc nearest_strap {straps halos x y} {
  set best $x
  set best_distance 1e30
  foreach strap $straps {
    lassign $strap strap_x low high
    if {$y < $low || $y > $high || abs($strap_x - $x) >= $best_distance} {
      continue
    }
    set covered 0
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {$strap_x >= $x0 && $strap_x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      set best $strap_x
      set best_distance [expr {abs($strap_x - $x)}]
    }
  }
  return $best
}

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
  set second_master [[ord::get_db] findMaster [lindex $memory_buffers 1]]
  set second_x [expr {[nearest_strap $straps $halos $pin_x $pin_y] - [$second_master getWidth] / 2}]
  foreach stage {0 1} place [list [$nearest getLocation] [list $second_x $pin_y]] {
    set master [[ord::get_db] findMaster [lindex $memory_buffers $stage]]
    set buffer [odb::dbInst_create $block $master "${name}_$stage"]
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
