# usage: LEVEL=nsh_pipe|nsh_classifier DEF=placed.def openroad -exit -no_init checks/floorplan_check.tcl
# (checks/floorplan_check.sh sets the other variables)
source [file join [file dirname [info script]] report.tcl]

# inputs
set root [file normalize [file join [file dirname [info script]] ..]]
foreach variable {LEVEL DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    abort "$variable is not set"
  }
}
set level $::env(LEVEL)
if {$level ni {nsh_pipe nsh_classifier}} {
  abort "unknown level $level"
}
source [file join $root checks floorplan_targets.tcl]
set targets [dict get $floorplan_targets $level]
proc target {name} {
  return [dict get $::targets $name]
}

# flow settings, from the level's config.mk
set config_file [file join $root flow $level config.mk]
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  set config_file $::env(FLOW_CONFIG)
}
if {![file readable $config_file]} {
  abort "no flow settings in $config_file"
}
set channel [open $config_file r]
set settings [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
proc setting {name} {
  if {![dict exists $::settings $name]} {
    abort "$::config_file sets no $name"
  }
  return [dict get $::settings $name]
}

# layout
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
set lefs [list $kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit/fakeram_256x128.lef $kit/fakeram7_128x64.lef]
if {$level eq "nsh_classifier"} {
  if {![info exists ::env(PIPE_LEF)]} {
    abort "PIPE_LEF is not set"
  }
  lappend lefs $::env(PIPE_LEF)
}
foreach file [concat $lefs [list $::env(DEF)]] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  abort "$::env(DEF) does not hold $level"
}
set tech [[ord::get_db] getTech]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# instances by kind
set macros {}
set cells {}
set scan_flops {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[string match SDFH* [$master getName]]} {
      lappend scan_flops $inst
    }
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  abort "$unplaced instances are not placed, so $::env(DEF) is no placed design"
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu_per_um / $::dbu_per_um}
}

proc physical {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc of_master {insts name} {
  set found {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc buffer_like {master_name} {
  regexp {^(BUF|INV|HB[0-9]|CKINV)} $master_name
}

# Source of a pin's net, through buffers, inverters and clock gates: a port name, or ?NAME
# for any other driver.
proc source_of {net {depth 0}} {
  if {$net eq "NULL"} {
    return "?unconnected"
  }
  if {[info exists ::source_cache([$net getName])]} {
    return $::source_cache([$net getName])
  }
  set found "?undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [$bterm getName]
    }
  }
  if {$found eq "?undriven"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set input "NULL"
      if {[string match ICG* $master_name]} {
        set input [$inst findITerm CLK]
      } elseif {[buffer_like $master_name]} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isInputSignal]} {
            set input $candidate
          }
        }
      }
      if {$input ne "NULL" && $depth < 64} {
        set found [source_of [$input getNet] [expr {$depth + 1}]]
      } else {
        set found "?[$inst getName]"
      }
    }
  }
  set ::source_cache([$net getName]) $found
  return $found
}

# utilization
item utilization {
  lassign [setting CORE_AREA] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  # filler and decap cells only fill gaps, so a routed layout reads as a placed one
  set cell_area 0.0
  foreach inst $cells {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set cell_area [expr {$cell_area + [area $inst]}]
    }
  }
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [area $inst]}]
  }
  if {$level eq "nsh_pipe"} {
    set share [expr {($cell_area + $macro_area) / $core_area}]
    set limit [expr {[target utilization] + [target placement_allowance]}]
    result [expr {$share <= $limit}] utilization [format \
      "%.1f%% of the core (macros %.1f%%, cells %.1f%%), limit %.1f%% (%.0f%% at floorplan and %.0f%% for placement)" \
      [expr {100 * $share}] [expr {100 * $macro_area / $core_area}] [expr {100 * $cell_area / $core_area}] \
      [expr {100 * $limit}] [expr {100 * [target utilization]}] [expr {100 * [target placement_allowance]}]]
  } else {
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set density [expr {$cell_area / $row_area}]
    result [expr {$density <= [target row_density]}] utilization [format \
      "cells take %.1f%% of the row area, limit %.0f%%; cells and pipes take %.1f%% of the core" \
      [expr {100 * $density}] [expr {100 * [target row_density]}] \
      [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  }
}

# no standard cell inside a macro or its halo
item halo {
  set halo_x [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [setting MACRO_ROWS_HALO_X] : 0.0}]
  set halo_y [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? [setting MACRO_ROWS_HALO_Y] : 0.0}]
  set zones {}
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    lappend zones [list [$macro getName] [list [expr {$mx0 - $halo_x}] [expr {$my0 - $halo_y}] \
      [expr {$mx1 + $halo_x}] [expr {$my1 + $halo_y}]]]
  }
  set inside {}
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach zone $zones {
      if {[overlaps $box [lindex $zone 1]]} {
        lappend inside "[$inst getName] by [lindex $zone 0]"
      }
    }
  }
  result [expr {[llength $inside] == 0}] halo [format "%d cells inside the %.2f x %.2f um halo of %d macros%s" \
    [llength $inside] $halo_x $halo_y [llength $macros] \
    [expr {[llength $inside] ? ", first [lrange $inside 0 4]" : ""}]]
}

# pipe: SRAM pairs face to face across their channels, flush with the die edges
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    set sum [expr {$sum + ($x0 + $x1) / 2.0}]
    incr count
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$count == 0} {
    return none
  }
  expr {$sum / $count > ($x0 + $x1) / 2.0 ? "east" : "west"}
}

if {$level eq "nsh_pipe"} {
  set match_rams [of_master $macros fakeram_256x128]
  set action_rams [of_master $macros fakeram7_128x64]

  # the central column lies between the SRAM halves
  set column_left 0.0
  set column_right $die_width
  foreach inst $match_rams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {($x0 + $x1) / 2.0 < $die_width / 2.0} {
      set column_left [expr {max($column_left, $x1)}]
    } else {
      set column_right [expr {min($column_right, $x0)}]
    }
  }
  set column_width [expr {$column_right - $column_left}]

  item macros {
    set counts_ok [expr {[llength $match_rams] == [target match_rams] && [llength $action_rams] == [target action_rams]}]
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    set unpaired {}
    set not_flush {}
    foreach inst $match_rams {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set side [pin_side $inst]
      set partner_found 0
      foreach other $match_rams {
        if {$other eq $inst} {
          continue
        }
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        set gap [expr {$side eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
        if {abs($gap - [target match_channel]) < 0.01 && $oy0 < $y1 && $y0 < $oy1
            && [pin_side $other] ne $side && [dict get $mirror [$inst getOrient]] eq [$other getOrient]} {
          set partner_found 1
        }
      }
      if {!$partner_found} {
        lappend unpaired "[$inst getName] ([$inst getOrient], pins [pin_side $inst])"
      }
      if {$y0 > [target flush_tolerance] && $y1 < $die_height - [target flush_tolerance]} {
        lappend not_flush [$inst getName]
      }
    }
    set action_outside {}
    foreach inst $action_rams {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$x0 < $column_left || $x1 > $column_right} {
        lappend action_outside [$inst getName]
      }
    }
    result [expr {$counts_ok && [llength $unpaired] == 0 && [llength $not_flush] == 0 && [llength $action_outside] == 0}] macros [format \
      "%d match and %d action SRAMs; %d match SRAMs without a mirrored partner across a %.1f um channel%s; %d not flush with the north or south edge%s; action SRAM outside the column: %d" \
      [llength $match_rams] [llength $action_rams] [llength $unpaired] [target match_channel] \
      [expr {[llength $unpaired] ? " ([lrange $unpaired 0 3])" : ""}] [llength $not_flush] \
      [expr {[llength $not_flush] ? " ([lrange $not_flush 0 3])" : ""}] [llength $action_outside]]
  }

  item column {
    result [expr {abs($column_width - [target column_width]) <= [target column_tolerance]}] column [format \
      "central column %.2f um wide (%.2f to %.2f um), target about %.0f um" \
      $column_width $column_left $column_right [target column_width]]
  }
}

# top: pipe rows, orientations, channels and the island
if {$level eq "nsh_classifier"} {
  set pipes [of_master $macros nsh_pipe]
  set by_height [lsort -real -index 1 [lmap inst $pipes {
    list $inst [um [[$inst getBBox] yMin]] [um [[$inst getBBox] xMin]]
  }]]
  set south_row [lmap entry [lsort -real -index 2 [lrange $by_height 0 3]] {lindex $entry 0}]
  set north_row [lmap entry [lsort -real -index 2 [lrange $by_height 4 7]] {lindex $entry 0}]

  item macros {
    set wrong {}
    foreach inst $south_row {
      if {[$inst getOrient] ne [target south_orientation]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
    foreach inst $north_row {
      if {[$inst getOrient] ne [target north_orientation]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
    set rows_ok 1
    foreach row [list $south_row $north_row] {
      set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
      if {[llength $bottoms] != 1} {
        set rows_ok 0
      }
    }
    result [expr {[llength $pipes] == [target pipes] && $rows_ok && [llength $wrong] == 0}] macros [format \
      "%d pipes, rows aligned %s, south row %s and north row %s expected; wrong: %s" \
      [llength $pipes] [expr {$rows_ok ? "yes" : "no"}] [target south_orientation] [target north_orientation] \
      [expr {[llength $wrong] ? $wrong : "none"}]]
  }

  # channel k lies between pipes k and k + 1 of a row
  set channels {}
  foreach row [list $south_row $north_row] name {south north} {
    for {set k 0} {$k < [llength $row] - 1} {incr k} {
      lassign [box_um [[lindex $row $k] getBBox]] x0 y0 x1 y1
      lassign [box_um [[lindex $row [expr {$k + 1}]] getBBox]] nx0 ny0 nx1 ny1
      lappend channels [list $name $k [list $x1 [expr {min($y0, $ny0)}] $nx0 [expr {max($y1, $ny1)}]]]
    }
  }

  item channels {
    set widths [lmap channel $channels {
      lassign [lindex $channel 2] x0 y0 x1 y1
      format %.3f [expr {$x1 - $x0}]
    }]
    set width_ok [expr {[llength $widths] == 6}]
    foreach channel $channels width $widths {
      set target [lindex [target channels] [lindex $channel 1]]
      if {abs($width - $target) > [target channel_tolerance]} {
        set width_ok 0
      }
    }

    # The lane channels hold cells. The clock channel holds none, apart from clock cells in
    # the island at mid-height of its south half; a cell counts as in the island when its
    # row starts in the island's height.
    set intruders {}
    set island_cells 0
    foreach inst $cells {
      set box [box_um [$inst getBBox]]
      foreach channel $channels {
        lassign $channel row k zone
        if {$k != 1 || ![overlaps $box $zone]} {
          continue
        }
        lassign $zone zx0 zy0 zx1 zy1
        lassign $box cx0 cy0 cx1 cy1
        set island_low [expr {($zy0 + $zy1 - [target island_height]) / 2.0}]
        set in_island [expr {$row eq "south" && $k == 1 && $cy0 >= $island_low - 1e-6
          && $cy0 < $island_low + [target island_height]}]
        set clock_cell 0
        if {[physical $inst]} {
          set clock_cell 1
        } elseif {[buffer_like [[$inst getMaster] getName]]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [source_of [$iterm getNet]] in {core_clk buf_clk}} {
              set clock_cell 1
            }
          }
        }
        if {$in_island && $clock_cell} {
          incr island_cells
        } else {
          lappend intruders "[$inst getName] ([[$inst getMaster] getName]) in the $row channel $k"
        }
      }
    }
    result [expr {$width_ok && [llength $intruders] == 0}] channels [format \
      "widths %s um (targets %s), %d cells in the island, %d other cells in the clock channel%s" \
      $widths [target channels] $island_cells [llength $intruders] \
      [expr {[llength $intruders] ? ", first [lrange $intruders 0 4]" : ""}]]
  }
}

# pins
proc pin_edge {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      if {$y0 <= 1e-6} {
        lappend edges [list south $layer $x0 $x1]
      } elseif {$y1 >= $::die_height - 1e-6} {
        lappend edges [list north $layer $x0 $x1]
      } elseif {$x0 <= 1e-6} {
        lappend edges [list west $layer $y0 $y1]
      } elseif {$x1 >= $::die_width - 1e-6} {
        lappend edges [list east $layer $y0 $y1]
      } else {
        lappend edges [list inside $layer $x0 $y0]
      }
    }
  }
  return $edges
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}

if {$level eq "nsh_pipe"} {
  item pins {
    set wrong {}
    foreach bterm $signal_ports {
      set shapes [pin_edge $bterm]
      if {[llength $shapes] == 0} {
        lappend wrong "[$bterm getName] unplaced"
      }
      foreach shape $shapes {
        lassign $shape edge layer low high
        if {$edge ne [target pin_edge] || $layer ne [target pin_layer] || $low < $column_left || $high > $column_right} {
          lappend wrong "[$bterm getName] $edge $layer [format %.2f $low]"
        }
      }
    }
    result [expr {[llength $wrong] == 0}] pins [format \
      "%d signal ports, %d off the %s edge on %s over the column (%.2f to %.2f um)%s" \
      [llength $signal_ports] [llength $wrong] [target pin_edge] [target pin_layer] $column_left $column_right \
      [expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]]
  }
} else {
  item pins {
    set groups [target pin_edges]
    set wrong {}
    set ungrouped {}
    set counts [dict create]
    foreach bterm $signal_ports {
      set name [$bterm getName]
      set expected ""
      dict for {edge patterns} $groups {
        foreach pattern $patterns {
          if {$expected eq "" && [string match $pattern $name]} {
            set expected $edge
          }
        }
      }
      if {$expected eq ""} {
        lappend ungrouped $name
        continue
      }
      dict incr counts $expected
      set shapes [pin_edge $bterm]
      if {[llength $shapes] == 0} {
        lappend wrong "$name unplaced"
      }
      foreach shape $shapes {
        if {[lindex $shape 0] ne $expected} {
          lappend wrong "$name [lindex $shape 0], not $expected"
        }
      }
    }
    result [expr {[llength $wrong] == 0 && [llength $ungrouped] == 0}] pins [format \
      "%s; %d on the wrong edge%s; %d in no group%s" \
      [join [lmap {edge count} $counts {format "%d %s" $count $edge}] ", "] [llength $wrong] \
      [expr {[llength $wrong] ? " ([lrange $wrong 0 5])" : ""}] [llength $ungrouped] \
      [expr {[llength $ungrouped] ? " ([lrange $ungrouped 0 5])" : ""}]]
  }

  # each lane enters at the foot of its channel: lanes 0 and 1 east of the first column,
  # lanes 2 and 3 east of the third
  item lane_pins {
    set outside {}
    set count 0
    set feet {}
    foreach column {0 2} {
      set centre [expr {([um [[[lindex $south_row $column] getBBox] xMax]] \
        + [um [[[lindex $south_row [expr {$column + 1}]] getBBox] xMin]]) / 2.0}]
      lappend feet [expr {$centre - [target foot_width] / 2.0}] [expr {$centre + [target foot_width] / 2.0}]
    }
    foreach bterm $signal_ports {
      if {![regexp {^hdr([0-3])_} [$bterm getName] -> lane]} {
        continue
      }
      incr count
      set low [lindex $feet [expr {$lane < 2 ? 0 : 2}]]
      set high [lindex $feet [expr {$lane < 2 ? 1 : 3}]]
      foreach shape [pin_edge $bterm] {
        lassign $shape edge layer x0 x1
        if {$edge ne "south" || $x0 < $low || $x1 > $high} {
          lappend outside [$bterm getName]
        }
      }
    }
    result [expr {$count > 0 && [llength $outside] == 0}] lane_pins [format \
      "%d lane ports, %d outside their channel's foot (%s um)%s" \
      $count [llength $outside] [join [lmap x $feet {format %.2f $x}] " "] \
      [expr {[llength $outside] ? ": [lrange $outside 0 5]" : ""}]]
  }
}

# scan chains, traced through the netlist from scan_in[i] to scan_out[i]
proc chain_sinks {net {depth 0}} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {$master_name eq "nsh_pipe" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend sinks [list pipe $inst $index]
    } elseif {[buffer_like $master_name] && $depth < 32} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[chain_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

set pipe_chain_lengths {}
if {$level eq "nsh_classifier"} {
  if {![info exists ::env(PIPE_CHAINS)] || ![file readable $::env(PIPE_CHAINS)]} {
    abort "no chain lengths of the pipe (PIPE_CHAINS), so chains through the pipes cannot be counted"
  }
  set channel [open $::env(PIPE_CHAINS) r]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^([0-9]+) ([0-9]+)$} $line -> index length]} {
      abort "unparsed line in $::env(PIPE_CHAINS): $line"
    }
    dict set pipe_chain_lengths $index $length
  }
  close $channel
}

set chain_count 0
foreach bterm $signal_ports {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr chain_count
  }
}
set chain_lengths {}
set chain_problems {}
set mixed_domains {}
array set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set domains {}
  set ended ""
  set steps 0
  while {$ended eq ""} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set ended "broken after $length flops: [llength $sinks] successors on net [expr {$net eq "NULL" ? "none" : [$net getName]}]"
      break
    }
    lassign [lindex $sinks 0] kind what index
    switch $kind {
      port {
        if {$what ne "scan_out\[$chain\]"} {
          set ended "ends at $what"
        } else {
          set ended done
        }
      }
      flop {
        set name [$what getName]
        if {[info exists on_chain($name)]} {
          set ended "passes $name a second time"
          break
        }
        set on_chain($name) $chain
        incr length
        dict set domains [source_of [[$what findITerm CLK] getNet]] 1
        set net [[$what findITerm QN] getNet]
      }
      pipe {
        if {![dict exists $pipe_chain_lengths $index]} {
          set ended "no length for pipe chain $index"
          break
        }
        incr length [dict get $pipe_chain_lengths $index]
        dict set domains [source_of [[$what findITerm core_clk] getNet]] 1
        set net [[$what findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {[incr steps] > [llength $scan_flops] + 100} {
      set ended "does not end"
    }
  }
  lappend chain_lengths $length
  if {$ended ne "done"} {
    lappend chain_problems "chain $chain $ended"
  }
  if {[dict size $domains] > 1} {
    lappend mixed_domains "chain $chain: [dict keys $domains]"
  }
}

item chains {
  result [expr {$chain_count == [target scan_chains] && [llength $chain_problems] == 0}] chains [format \
    "%d of %d chains run from scan_in to scan_out of the same index%s" \
    [expr {$chain_count - [llength $chain_problems]}] [target scan_chains] \
    [expr {[llength $chain_problems] ? "; [join [lrange $chain_problems 0 4] {; }]" : ""}]]
}

item chain_cover {
  set missing {}
  foreach inst $scan_flops {
    if {![info exists on_chain([$inst getName])]} {
      lappend missing [$inst getName]
    }
  }
  result [expr {[llength $scan_flops] > 0 && [llength $missing] == 0}] chain_cover [format \
    "%d scan flops, %d on no chain%s" [llength $scan_flops] [llength $missing] \
    [expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]]
}

item chain_length {
  set longest [tcl::mathfunc::max 0 {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}[concat $chain_lengths [list $longest]]]
  result [expr {$longest <= [target chain_flops]}] chain_length [format \
    "longest %d flops, shortest %d, limit %d" $longest $shortest [target chain_flops]]
}

item chain_clock {
  set bad_source 0
  set unknown {}
  foreach inst $scan_flops {
    set source [source_of [[$inst findITerm CLK] getNet]]
    if {[string index $source 0] eq "?"} {
      incr bad_source
      lappend unknown "[$inst getName] from [string range $source 1 end]"
    }
  }
  result [expr {[llength $mixed_domains] == 0 && $bad_source == 0}] chain_clock [format \
    "%d chains on more than one clock%s; %d scan flops with no clock port behind them%s" \
    [llength $mixed_domains] [expr {[llength $mixed_domains] ? " ([lrange $mixed_domains 0 3])" : ""}] \
    $bad_source [expr {$bad_source ? " ([lrange $unknown 0 3])" : ""}]]
}

item scan_enable {
  set wrong {}
  foreach inst $scan_flops {
    set source [source_of [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} {
      lappend wrong "[$inst getName] from $source"
    }
  }
  result [expr {[llength $wrong] == 0}] scan_enable [format \
    "%d scan flops with SE not from scan_en%s" [llength $wrong] \
    [expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]]
}

# the reset synchronisers stay plain flops
item chain_keep_out {
  set chained {}
  set plain 0
  foreach inst $cells {
    if {[string match *reset_sync* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend chained [$inst getName]
      } else {
        incr plain
      }
    }
  }
  result [expr {[llength $chained] == 0}] chain_keep_out [format \
    "%d reset synchroniser flops plain, %d are scan flops%s" $plain [llength $chained] \
    [expr {[llength $chained] ? ": [lrange $chained 0 4]" : ""}]]
}

if {[info exists ::env(CHAIN_REPORT)] && $::env(CHAIN_REPORT) ne ""} {
  file mkdir [file dirname $::env(CHAIN_REPORT)]
  set channel [open $::env(CHAIN_REPORT) w]
  for {set chain 0} {$chain < [llength $chain_lengths]} {incr chain} {
    puts $channel "$chain [lindex $chain_lengths $chain]"
  }
  close $channel
}

# routing layers of the flow, and pins within them
item routing_layers {
  set top_layer [setting MAX_ROUTING_LAYER]
  set bottom_layer [setting MIN_ROUTING_LAYER]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
  set above {}
  foreach bterm $signal_ports {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level_of_pin [[$box getTechLayer] getRoutingLevel]
        if {$level_of_pin > $top_level || $level_of_pin < 1} {
          lappend above "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  result [expr {$top_layer eq [target max_routing_layer] && [llength $above] == 0}] routing_layers [format \
    "signals on %s to %s (target up to %s); %d port shapes above it%s" \
    $bottom_layer $top_layer [target max_routing_layer] [llength $above] \
    [expr {[llength $above] ? ": [lrange $above 0 4]" : ""}]]
}

finish
