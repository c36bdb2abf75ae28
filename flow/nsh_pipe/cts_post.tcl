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

# Each SRAM clock pin gets buffers of its own, fed near the leaf buffer nearest to it, so
# that the SRAM is clocked with the registers around it. The pins lie at the far ends of
# the channels, 27 to 95 um from an ungated leaf: the first buffer stands beside the leaf
# and drives the way out, the second stands at the pin, and a feed longer than ::long_feed
# gets a third half way, since its wire alone took the second buffer's input to 61 ps of
# transition (g_bank[15], 95.3 um from its leaf, 121 um of wire) against the 50 ps that the
# SDC allows a clock path. The feed taps the net one level above the leaf's input, so that
# its own buffers take the time of the tree buffer that it skips: fed from the leaf's input,
# the SRAMs came 34 ps after the latest register at the top's flat timing.
# The row pieces beside an SRAM are fed by one VDD strap each, since the SRAM's halo
# cuts the others. The second buffer, which drives only the pin, goes in as a small one and
# stands on that strap, to keep the drop in the thin rails low; the clock-path slew repair
# below sizes it up where the SRAM's 25 fF clock pin needs it.
set memory_buffers [dict create 0 [lindex $::env(CTS_BUF_LIST) end] half BUFx16f_ASAP7_75t_L 1 BUFx8_ASAP7_75t_L]
set ::long_feed 88.0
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

  # the net one level above the leaf's input
  set net [[$nearest findITerm A] getNet]
  set parent [driver_of $net]
  if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
    set net [[$parent findITerm A] getNet]
  }
  set name "[[$pin getInst] getName]_clkbuf"
  set second_master [[ord::get_db] findMaster [dict get $memory_buffers 1]]
  set second_x [expr {[nearest_strap $straps $halos $pin_x $pin_y] - [$second_master getWidth] / 2}]
  lassign [$nearest getLocation] leaf_x leaf_y
  set stages [list 0 [list $leaf_x $leaf_y]]
  if {$nearest_distance * $to_um > $::long_feed} {
    lappend stages half [list [expr {($leaf_x + $second_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]]
  }
  lappend stages 1 [list $second_x $pin_y]
  foreach {stage place} $stages {
    set master [[ord::get_db] findMaster [dict get $memory_buffers $stage]]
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

# Clock-path slews (flow/common/clock_slew.tcl): the SRAM feeds load the tree's nets that
# they tap, and each SRAM clock pin is a large load. Drivers are sized up only, since a
# repeater would delay the registers behind it against the rest of the tree. The target lies
# 5 ps below the SDC's limit; the placement's estimate reads these nets' slews above their
# extracted ones, except the long feeds', which the third buffer above holds.
source [file join [file dirname [info script]] .. common clock_slew.tcl]
repair_clock_slew 45 $::env(CTS_BUF_LIST) {estimate_parasitics -placement} clock_slew 8 0
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
