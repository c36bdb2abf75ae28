source [file join [file dirname [info script]] geometry.tcl]

# M6 along the spine's centre line is kept mostly free of signals between the outer pipe
# columns, where the clock trunks run to the four columns.
set centre_line [expr {($::plan::spine_low + $::plan::spine_high) / 2.0}]
set west [expr {[::plan::column_x 0] + $::plan::pipe_width / 2.0}]
set east [expr {[::plan::column_x 3] + $::plan::pipe_width / 2.0}]
set_global_routing_region_adjustment [list $west [expr {$centre_line - 3.0}] $east [expr {$centre_line + 3.0}]] \
  -layer M6 -adjustment 0.8
