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

# Nets that cross a row of pipes do it on M7, straight over a pipe, driven by a BUFx16f at
# the row's edge and never buffered over the pipe. A receiver at the far edge drives the
# loads there, unless a single load stands at the landing, so the far side can still be
# buffered. South strip (S), spine (P), north strip (N).
proc band {y} {
  if {$y < $::plan::south_row} {
    return S
  } elseif {$y >= $::plan::north_row + $::plan::pipe_height} {
    return N
  }
  return P
}

proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "nsh_pipe"} {
    lassign [centre [$iterm getBBox]] x y
    return [list P $x $y]
  }
  lassign [centre [$inst getBBox]] x y
  return [list [band $y] $x $y]
}

# the row's two edges on the side of band from, seen when crossing to band to; the
# buffers take turns over eight rows at each edge, so that legalisation finds room near
proc edges {from to index} {
  set step [expr {0.27 * ($index % 8)}]
  set south_edges [list [expr {$::plan::south_row - 1.35 - $step}] [expr {$::plan::spine_low + 0.3 + $step}]]
  set north_edges [list [expr {$::plan::spine_high - 1.35 - $step}] [expr {$::plan::north_row + $::plan::pipe_height + 0.3 + $step}]]
  switch "$from$to" {
    SP {return $south_edges}
    PS {return [lreverse $south_edges]}
    PN {return $north_edges}
    NP {return [lreverse $north_edges]}
  }
  utl::error FLW 842 "no single row lies between bands $from and $to"
}

set crossings 0
set receivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock 1
      }
      lappend loads $iterm
    }
  }
  if {$driver eq "" || $clock || [llength $loads] == 0} {
    continue
  }
  lassign [pin_place $driver] driver_band driver_x

  set far [dict create]
  foreach load $loads {
    lassign [pin_place $load] load_band load_x load_y
    if {$load_band ne $driver_band} {
      dict lappend far $load_band [list $load $load_x $load_y]
    }
  }

  dict for {far_band pins} $far {
    set pins [lsort -real -index 1 $pins]

    # from a strip, one crossing above the driver; into a strip, one for each cluster of loads
    set clusters {}
    if {$driver_band ne "P"} {
      set clusters [list $pins]
    } else {
      set cluster {}
      set last ""
      foreach pin $pins {
        if {$last ne "" && [lindex $pin 1] - $last > 40.0} {
          lappend clusters $cluster
          set cluster {}
        }
        lappend cluster $pin
        set last [lindex $pin 1]
      }
      lappend clusters $cluster
    }

    foreach cluster $clusters {
      set xs [lmap pin $cluster {lindex $pin 1}]
      if {$driver_band ne "P"} {
        set x $driver_x
      } else {
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
      }

      # a crossing starts over a pipe, never at a channel
      foreach k {0 1 2} {
        set low [expr {[::plan::channel_low $k] - 2.0}]
        set high [expr {[::plan::channel_high $k] + 2.0}]
        if {$x > $low && $x < $high} {
          set x [expr {$x - $low < $high - $x ? $low : $high}]
        }
      }
      lassign [edges $driver_band $far_band $crossings] near_y far_y
      set name "cross_$crossings"
      set first_load [lindex $cluster 0 0]
      set load_pins [lmap pin $cluster {sta_pin [lindex $pin 0]}]
      set net_option {}
      if {[llength $load_pins] > 1} {
        set net_option [list -net [sta::find_net [$net getName]]]
      }
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L {*}$net_option \
        -load_pins $load_pins -location [list $x $near_y] -buffer_name ${name}_drive -net_name ${name}_wire
      set wire [$first_load getNet]
      lassign [lindex $cluster 0] load load_x load_y
      if {[llength $cluster] > 1 || abs($load_x - $x) + abs($load_y - $far_y) > 10.0} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [$wire getName]] \
          -load_pins $load_pins -location [list $x $far_y] -buffer_name ${name}_receive -net_name ${name}_far
        incr receivers
      }
      $wire setDoNotTouch 1
      foreach iterm [$wire getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] setDoNotTouch 1
        }
      }
      incr crossings
    }
  }
}
utl::info FLW 843 "$crossings crossings of a pipe row, $receivers with a receiver"

# repair may size the port buffers no more, nor remove them
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
