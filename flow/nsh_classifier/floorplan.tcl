source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

proc insts_under {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}.*" [$inst getName]] || [string match "${prefix}/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 811 "no instance lies under $prefix"
  }
  return $found
}

proc add_region {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 812 "region $name holds [llength $insts] instances"
}

# pipes
set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nsh_pipe"} {
    lappend pipes [$inst getName]
  }
}
set pipes [lsort -dictionary $pipes]
if {[llength $pipes] != 8} {
  utl::error FLW 813 "expected eight nsh_pipe instances, found [llength $pipes]"
}

# the south row faces north (R0) and the north row is mirrored to face south (MX)
foreach name $pipes index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y $::plan::south_row
    set orientation R0
  } else {
    set y $::plan::north_row
    set orientation MX
  }
  place_macro -macro_name $name -location [list [::plan::column_x $column] $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus LOCKED
}

# the clock channel carries no cells, except the clock-buffer island at mid-height of its south half
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set north_top [expr {$::plan::north_row + $::plan::pipe_height}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [$box yMin]]
  set channel -1
  if {$x > [::plan::channel_low 1] && $x < [::plan::channel_high 1]} {
    set channel 1
  }
  set beside_pipes [expr {($y >= $::plan::south_row && $y < $::plan::spine_low) || ($y >= $::plan::north_row && $y < $north_top)}]
  set in_island [expr {$channel == 1 && $y >= $::plan::island_low && $y < $::plan::island_high}]
  if {$channel >= 0 && $beside_pipes && !$in_island} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 814 "removed $removed clock channel rows outside the island"

# Lane ports at their channel's foot, with the gates that feed their registers and the ready
# outputs within a few levels, since synthesis gives those gates no module in their names.
proc fanin_cone {seeds members depth} {
  set frontier $seeds
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![$driver isOutputSignal] || [dict exists $members $inst] || [$master isSequential] \
          || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
          continue
        }
        dict set members $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

# a gate that also feeds logic outside the cone stays with that logic
proc prune_cone {members} {
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach inst [dict keys $members] {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            dict unset members $inst
            set dropped 1
            break
          }
        }
        if {![dict exists $members $inst]} {
          break
        }
      }
    }
  }
  return $members
}

set foot_height 40.0
set taken [dict create]
foreach channel {0 2} lanes {{0 1} {2 3}} side {west east} {
  set members [dict create]
  set seeds {}
  foreach inst [insts_under u_lane_reset_sync_$side] {
    dict set members $inst 1
  }
  foreach lane $lanes {
    foreach inst [insts_under u_port$lane] {
      dict set members $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend seeds $iterm
        }
      }
    }
    foreach port [get_ports hdr${lane}_ready] {
      set bterm [$block findBTerm [get_name $port]]
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend seeds $iterm
        }
      }
    }
  }
  set members [prune_cone [fanin_cone $seeds $members 8]]
  set members [dict filter $members script {inst value} {expr {![dict exists $taken $inst]}}]
  foreach inst [dict keys $members] {
    dict set taken $inst 1
  }
  set centre [::plan::channel_centre $channel]
  add_region lane_foot$channel [list [expr {$centre - $::plan::foot_width / 2.0}] 0 \
    [expr {$centre + $::plan::foot_width / 2.0}] [expr {$::plan::south_row + $foot_height}]] [dict keys $members]
}

# Lane 0's configuration hold drives every lane's ready, at both channels' feet, so it
# stands midway between them in the south strip.
set holds {}
foreach inst [$block getInsts] {
  if {[string match {config_hold*} [$inst getName]]} {
    lappend holds $inst
  }
}
if {[llength $holds] != 1} {
  utl::error FLW 816 "expected one configuration hold register, found [llength $holds]"
}
set centre [::plan::channel_centre 1]
add_region config_hold [list [expr {$centre - 10.0}] 0 [expr {$centre + 10.0}] $::plan::south_row] $holds

# Bus stages at 17% and 83% of the die, from the segments' budgets, clear of the lane
# channels' heads and feet.
set stage_width 30.0
foreach name {u_bus_west u_bus_east} fraction {0.17 0.83} {
  set x [expr {$::plan::die_width * $fraction}]
  set box [list [expr {$x - $stage_width / 2.0}] $::plan::spine_low [expr {$x + $stage_width / 2.0}] $::plan::spine_high]
  add_region $name $box [insts_under $name]
}

# result merge registers and the result synchroniser under their lanes' channel head
set result_width 60.0
foreach channel {0 2} lanes {{0 1} {2 3}} side {west east} {
  set registers [insts_under u_result_reset_sync_$side]
  foreach lane $lanes {
    foreach port [get_ports res${lane}_*] {
      # the flops have an inverted output, so an inverter may stand between flop and pin
      set net [[$block findBTerm [get_name $port]] getNet]
      for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        lappend registers $driver
        if {[[$driver getMaster] isSequential]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 815 "no register drives the result ports of lanes $lanes"
  }
  set centre [::plan::channel_centre $channel]
  add_region results$channel [list [expr {$centre - $result_width / 2.0}] [expr {$::plan::spine_high - 12.0}] \
    [expr {$centre + $result_width / 2.0}] $::plan::spine_high] [lsort -unique $registers]
}
