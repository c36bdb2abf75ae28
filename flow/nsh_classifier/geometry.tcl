namespace eval ::plan {
  variable south_strip 15.12
  variable north_strip 10.8
  variable island_height 10.8

  # pipe columns stay on the M5 and M7 track grids, so the pipe pins line up with the top's tracks
  variable grid 0.192

  set block [ord::get_db_block]
  set die [$block getDieArea]
  variable die_width [ord::dbu_to_microns [$die dx]]
  variable die_height [ord::dbu_to_microns [$die dy]]
  variable centre [expr {$die_width / 2.0}]

  set master [[ord::get_db] findMaster nsh_pipe]
  if {$master eq "NULL"} {
    utl::error FLW 800 "no LEF view of nsh_pipe is loaded"
  }
  variable pipe_width [ord::dbu_to_microns [$master getWidth]]
  variable pipe_height [ord::dbu_to_microns [$master getHeight]]

  # Channel 0 carries lanes and results 0 and 1, channel 2 those of lanes 2 and 3, and
  # channel 1 between them is the clock channel. Each column pitch is a whole number of grid steps.
  variable lane_channel_min 48.0
  variable clock_channel_min 8.0
  variable foot_width 64.0
  proc step_up {length} {
    variable grid
    return [expr {$grid * ceil($length / $grid - 1e-6)}]
  }
  variable pitches [list [step_up [expr {$pipe_width + $lane_channel_min}]] \
    [step_up [expr {$pipe_width + $clock_channel_min}]] [step_up [expr {$pipe_width + $lane_channel_min}]]]
  variable channel [expr {[lindex $pitches 1] - $pipe_width}]
  variable lane_channel [expr {[lindex $pitches 0] - $pipe_width}]
  variable row_width [expr {4 * $pipe_width + 2 * $lane_channel + $channel}]
  variable first_column [expr {$grid * round(($die_width - $row_width) / 2.0 / $grid)}]
  variable south_row $south_strip
  variable north_row [expr {$die_height - $north_strip - $pipe_height}]
  variable spine_low [expr {$south_row + $pipe_height}]
  variable spine_high $north_row

  proc column_x {column} {
    variable first_column
    variable pitches
    set x $first_column
    for {set k 0} {$k < $column} {incr k} {
      set x [expr {$x + [lindex $pitches $k]}]
    }
    return $x
  }

  # channel k lies east of column k
  proc channel_low {k} {
    variable pipe_width
    return [expr {[column_x $k] + $pipe_width}]
  }

  proc channel_high {k} {
    return [column_x [expr {$k + 1}]]
  }

  proc channel_centre {k} {
    return [expr {([channel_low $k] + [channel_high $k]) / 2.0}]
  }

  # lanes 0 and 1 use channel 0, lanes 2 and 3 channel 2
  proc lane_channel_of {lane} {
    return [expr {$lane < 2 ? 0 : 2}]
  }

  # M8 straps every 10.8 um a net; M5 supply pairs at half that pitch, one of which
  # crosses the island beside the clock's path
  variable strap_pitch 10.8
  variable m5_strap_pitch [expr {$strap_pitch / 2.0}]
  variable m5_strap_width 0.216
  variable m5_strap_offset [expr {fmod([channel_centre 1] - 1.5, $m5_strap_pitch)}]

  variable island_low [expr {$south_row + $pipe_height / 2.0 - $island_height / 2.0}]
  variable island_high [expr {$island_low + $island_height}]

  # the island between its end caps and taps, in database units
  proc island_inner_box {} {
    variable island_low
    variable island_high
    set low [ord::microns_to_dbu [channel_low 1]]
    set high [ord::microns_to_dbu [channel_high 1]]
    set left $low
    set right $high
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      if {[$inst isFixed] && [$box xMin] >= $low && [$box xMax] <= $high
        && [ord::dbu_to_microns [$box yMin]] >= $island_low && [ord::dbu_to_microns [$box yMax]] <= $island_high} {
        if {[$box xMin] - $low < $high - [$box xMax]} {
          set left [expr {max($left, [$box xMax])}]
        } else {
          set right [expr {min($right, [$box xMin])}]
        }
      }
    }
    return [list $left [ord::microns_to_dbu $island_low] $right [ord::microns_to_dbu $island_high]]
  }

  if {$first_column < 0 || $first_column + $row_width > $die_width || $channel > 12.0 || $spine_high - $spine_low < 120.0
    || $lane_channel < $lane_channel_min} {
    utl::error FLW 802 [format "pipes of %.3f x %.3f um leave no room in a die of %.3f x %.3f um" \
      $pipe_width $pipe_height $die_width $die_height]
  }
}
