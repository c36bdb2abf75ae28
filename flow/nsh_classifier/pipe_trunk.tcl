source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set spine_y [expr {($::plan::spine_low + $::plan::spine_high) / 2.0}]
set trunk_cell BUFx16f_ASAP7_75t_L

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [ord::microns_to_dbu [expr {0.27 * round($y / 0.27)}]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::pipe_trunk $inst
  return $output
}

# An H-tree along the spine's centre line: from the centre to a node over each lane channel,
# then to each column's centre, then up and down to the two pipes' clock pins. Every branch
# has the same length (516 um) and the same buffers, one at most every 80 um.
set ::pipe_trunk {}
set root_net [[$::clock_mouth(core_clk) findITerm Y] getNet]
set centre [::plan::channel_centre 1]
set net [trunk_buffer pipe_trunk_root $trunk_cell $centre $spine_y $root_net]
set root_output $net
foreach side {west east} node_channel {0 2} columns {{0 1} {2 3}} {
  set node_x [::plan::channel_centre $node_channel]
  set net $root_output
  for {set step 1} {$step <= 4} {incr step} {
    set x [expr {$centre + ($node_x - $centre) * $step / 4.0}]
    set net [trunk_buffer pipe_trunk_${side}_$step $trunk_cell $x $spine_y $net]
  }
  set node_net $net
  foreach column $columns {
    set column_x [expr {[::plan::column_x $column] + $::plan::pipe_width / 2.0}]
    set net $node_net
    for {set step 1} {$step <= 2} {incr step} {
      set x [expr {$node_x + ($column_x - $node_x) * $step / 2.0}]
      set net [trunk_buffer pipe_trunk_column${column}_$step $trunk_cell $x $spine_y $net]
    }
    foreach entry $::pipe_clock_pins {
      lassign $entry pin
      set inst [$pin getInst]
      if {abs([ord::dbu_to_microns [[$inst getBBox] xMin]] - [::plan::column_x $column]) < 1.0} {
        $pin connect $net
      }
    }
  }
}
foreach entry $::pipe_clock_pins {
  lassign $entry pin
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 862 "no trunk branch reaches [[$pin getInst] getName]"
  }
}
detailed_placement
foreach inst $::pipe_trunk {
  $inst setPlacementStatus LOCKED
}

# The pipes' port registers lie their clock tree's shortest path behind the clock pin
# (min_clock_tree_path in the pipe's timing view). Delay cells at the root of the pipes'
# trunk or of the top's tree bring the top's registers to that much after the pipe pins.
# The constraints are read again after this, in cts_post.tcl, once the tree is final.
set_propagated_clock [all_clocks]

set port_latency ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *nsh_pipe* [file tail $file]]} {
    set text [read [set channel [open $file]]]
    close $channel
    set start [string first "min_clock_tree_path" $text]
    set values {}
    foreach table {cell_rise cell_fall} {
      set at [string first $table $text $start]
      if {$start >= 0 && $at >= 0 && [regexp -start $at {values\("([0-9.]+)} $text -> value]} {
        lappend values $value
      }
    }
    if {[llength $values] == 2} {
      set port_latency [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
}
if {$port_latency eq ""} {
  utl::error FLW 863 "no min_clock_tree_path in the pipe's slow timing view"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set top_pins {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
  if {![string match u_pipe* [get_full_name $pin]]} {
    lappend top_pins $pin
  }
}
set pipe_pins [get_pins u_pipe*/core_clk]
set tree_root {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "pipe_trunk_root"} {
    lappend tree_root [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set trunk_root [get_pins pipe_trunk_root/A]

# A delay cell goes in at the root of the tree that arrives early: the top's tree when its
# registers come less than the latency after the pipe pins, else the pipes' trunk. Each
# cell is sized by trial among the buffers below, to the size that lands nearest the
# latency, and a cell that brings no gain of 2 ps is taken out again. The root of the top's
# tree drives its first branches over some 80 um, so the small buffers there add more delay
# than the large ones. Cells go in at one root only: a cell at the other root would delay
# both trees, and with them the pipes' insertion, for a few ps of balance.
set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc balance_error {top_pins pipe_pins latency} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $top_pins] - [mean_arrival $pipe_pins] - $latency}]
}
set side ""
for {set added 0} {$added < 8} {incr added} {
  set error [balance_error $top_pins $pipe_pins $port_latency]
  utl::info FLW 864 [format "top registers %.1f ps after the pipe pins, against %.1f ps" \
    [expr {$error + $port_latency}] $port_latency]
  if {abs($error) < 5.0} {
    break
  }
  set this_side [expr {$error > 0 ? "trunk" : "tree"}]
  if {$side ne "" && $this_side ne $side} {
    break
  }
  set side $this_side
  set load [expr {$side eq "trunk" ? $trunk_root : $tree_root}]
  set load_net [get_nets -of_objects [lindex $load 0]]
  set location [list [expr {[::plan::channel_centre 1] + 2.0 + 1.5 * $added}] [expr {$spine_y - 3.0}]]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -net $load_net -load_pins $load -location $location \
    -buffer_name core_clk_delay_${added}_ -net_name core_clk_delay_${added}_
  set cell_pin [get_pins core_clk_delay_${added}_*/A]
  set inst [get_cells -of_objects $cell_pin]
  set best ""
  set best_error [expr {abs($error) - 2.0}]
  foreach master $delay_cells {
    replace_cell $inst $master
    set trial [balance_error $top_pins $pipe_pins $port_latency]
    utl::info FLW 865 [format "delay cell %s at the %s root: %.1f ps off" $master $side $trial]
    if {abs($trial) < $best_error} {
      set best $master
      set best_error [expr {abs($trial)}]
    }
  }
  if {$best eq ""} {
    remove_buffers $inst
    break
  }
  replace_cell $inst $best
  if {$side eq "trunk"} {
    set trunk_root $cell_pin
  } else {
    set tree_root $cell_pin
  }
}
detailed_placement
