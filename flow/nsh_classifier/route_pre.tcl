# the layout tools' own settings for the top, where the tools file gives them
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

source [file join [file dirname [info script]] geometry.tcl]

# M6 along the spine's centre line is kept mostly free of signals between the outer pipe
# columns, where the clock trunks run to the four columns.
set centre_line [expr {($::plan::spine_low + $::plan::spine_high) / 2.0}]
set west [expr {[::plan::column_x 0] + $::plan::pipe_width / 2.0}]
set east [expr {[::plan::column_x 3] + $::plan::pipe_width / 2.0}]
set_global_routing_region_adjustment [list $west [expr {$centre_line - 3.0}] $east [expr {$centre_line + 3.0}]] \
  -layer M6 -adjustment 0.8

# The clock channel is closed below M7 outside the island, so that no signal winds up it
# beside the clock.
set north_top [expr {$::plan::north_row + $::plan::pipe_height}]
set low [expr {[::plan::channel_low 1] - 0.5}]
set high [expr {[::plan::channel_high 1] + 0.5}]
foreach span [list [list $::plan::north_row $north_top] [list $::plan::south_row $::plan::island_low] \
  [list $::plan::island_high $::plan::spine_low]] {
  lassign $span bottom top
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment [list $low $bottom $high $top] -layer $layer -adjustment 1.0
  }
}

# no signal runs over a pipe: M7 there is left to the supply stacks
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "nsh_pipe"} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {ord::dbu_to_microns $value}] -layer M7 -adjustment 1.0
  }
}
