source [file join [file dirname [info script]] geometry.tcl]

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {[llength $matched] == 0} {
      utl::error FLW 801 "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# pins in a row along one edge, the first at start, each pitch further on
proc place_row {names edge layer start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      south {set location [list $position 0]; set size {0.024 0.2}}
      north {set location [list $position $::plan::die_height]; set size {0.024 0.2}}
      west {set location [list 0 $position]; set size {0.2 0.024}}
      east {set location [list $::plan::die_width $position]; set size {0.2 0.024}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# lanes enter south, two under each central pipe column, every fifth M5 track
set pitch 0.24
set lane_span [expr {$::plan::pipe_width / 2.0}]
foreach lane {0 1 2 3} {
  set names [ports_in_order [list hdr${lane}_valid hdr${lane}_first hdr${lane}_last \
    hdr${lane}_tag* hdr${lane}_data* hdr${lane}_ready]]
  set low [expr {[::plan::column_x [expr {1 + $lane / 2}]] + ($lane % 2) * $lane_span}]
  set start [expr {$low + ($lane_span - ([llength $names] - 1) * $pitch) / 2.0}]
  place_row $names south M5 $start $pitch
}

# clocks and resets, south centre, under the central channel that the clocks climb
place_row {core_rst_n core_clk buf_clk buf_rst_n} south M5 [expr {$::plan::centre - 0.96}] 0.96

# results leave north, centre
set names {}
foreach lane {0 1 2 3} {
  lappend names {*}[ports_in_order [list res${lane}_valid res${lane}_hit res${lane}_rule* \
    res${lane}_action* res${lane}_tag*]]
}
place_row $names north M5 [expr {$::plan::centre - ([llength $names] - 1) * $pitch / 2.0}] $pitch

# bus and scan in the spine, every second M4 track; pb_out_data[i] sits opposite
# pb_in_data[i], so each bus bit runs straight along the spine
set pitch 0.096
set west [ports_in_order {scan_mode scan_en scan_in* pb_in_valid pb_in_data*}]
set east [concat {{} {}} [ports_in_order {scan_out* pb_out_valid pb_out_data*}]]
set spine_centre [expr {($::plan::spine_low + $::plan::spine_high) / 2.0}]
set start [expr {$spine_centre - ([llength $west] - 1) * $pitch / 2.0}]
place_row $west west M4 $start $pitch
set position $start
foreach name $east {
  if {$name ne ""} {
    place_row [list $name] east M4 $position $pitch
  }
  set position [expr {$position + $pitch}]
}
