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

# Lanes enter at the foot of their channel: lane 0 (2) in the west half, lane 1 (3) in the
# east half, on every second M5 and M7 track. M5 tracks under the M5 supply straps stay free.
proc track_positions {low high offset pitch {clear_straps 0}} {
  set strap_pitch $::plan::m5_strap_pitch
  set strap_offset $::plan::m5_strap_offset
  set pair [expr {2 * $::plan::m5_strap_width + 0.072}]
  set positions {}
  set position [expr {$offset + $pitch * ceil(($low - $offset) / $pitch)}]
  while {$position < $high} {
    set phase [expr {fmod($position - $strap_offset + $strap_pitch, $strap_pitch)}]
    if {!$clear_straps || ($phase > $pair + 0.1 && $phase < $strap_pitch - 0.1)} {
      lappend positions $position
    }
    set position [expr {$position + $pitch}]
  }
  return $positions
}

foreach lane {0 1 2 3} {
  set names [ports_in_order [list hdr${lane}_valid hdr${lane}_first hdr${lane}_last \
    hdr${lane}_tag* hdr${lane}_data* hdr${lane}_ready]]
  set centre [::plan::channel_centre [::plan::lane_channel_of $lane]]
  if {$lane % 2 == 0} {
    set low [expr {$centre - $::plan::foot_width / 2.0}]
    set high $centre
  } else {
    set low $centre
    set high [expr {$centre + $::plan::foot_width / 2.0}]
  }
  set slots {}
  foreach x [track_positions $low $high 0.012 0.096 1] {
    lappend slots [list $x M5]
  }
  foreach x [track_positions $low $high 0.016 0.128] {
    lappend slots [list $x M7]
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < [llength $names]} {
    utl::error FLW 803 "lane $lane has [llength $names] pins and [llength $slots] places at its channel's foot"
  }
  # spread the pins evenly over the places
  set step [expr {double([llength $slots]) / [llength $names]}]
  foreach name $names index [lsearch -all $names *] {
    lassign [lindex $slots [expr {int($index * $step)}]] x layer
    set width [expr {$layer eq "M7" ? 0.032 : 0.024}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width 0.2] -force_to_die_boundary
  }
}

# clocks and resets, south centre, under the central channel that the clocks climb
place_row {core_rst_n core_clk buf_clk buf_rst_n} south M5 [expr {$::plan::centre - 0.96}] 0.96

# results leave at the head of their lanes' channel
set pitch 0.24
foreach channel {0 2} lanes {{0 1} {2 3}} {
  set names {}
  foreach lane $lanes {
    lappend names {*}[ports_in_order [list res${lane}_valid res${lane}_hit res${lane}_rule* \
      res${lane}_action* res${lane}_tag*]]
  }
  set start [expr {[::plan::channel_centre $channel] - ([llength $names] - 1) * $pitch / 2.0}]
  place_row $names north M5 [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}] $pitch
}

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
