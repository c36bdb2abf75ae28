# Clock-path slew repair. The SDC holds every pin on a clock path to 50 ps
# (set_max_transition -clock_path), which the timer's own slew repair does not act on.
# A net of the clock network on which some pin's slew exceeds the target has its driver
# sized up, one step at a time through the given buffer sizes, until no pin on a clock
# path exceeds the target or the driver is the largest size. Where the driver is of the
# largest size, the loads that are still over get a repeater, the largest size but one,
# half way from the driver to their centre, unless the caller asks for sizing alone: a
# repeater delays every register behind it, which a tree balanced before the repair does
# not make up for. Locked cells (the hand-built trunks, whose branches are matched) are
# neither sized nor given a repeater. The caller chooses the target below the limit, by
# the margin its wire estimate needs.

# pins on clock paths whose slew exceeds target (ps), as {pin slew} pairs, worst first
proc clock_slew_pins {target} {
  set rows {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend rows [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $rows]
}

# the instance that drives a pin's net, or "" for a port
proc clock_slew_driver {pin} {
  if {[get_property $pin direction] eq "output"} {
    return [get_cells -of_objects $pin]
  }
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return [get_cells -of_objects $other]
    }
  }
  return ""
}

# $update re-estimates the wires after a round of changes (a script run at the caller's level).
# Returns the pins still over the target, as clock_slew_pins gives them.
# Repeaters are named from PREFIX_N and their outputs from PREFIX_N_out; REPEAT 0 sizes alone.
proc repair_clock_slew {target sizes update {prefix clock_slew} {rounds 8} {repeat 1}} {
  set block [ord::get_db_block]
  set repeater [lindex $sizes end-1]
  set repeaters 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [clock_slew_pins $target]
    set sized {}
    foreach row $over {
      set pin [lindex $row 0]
      set driver [clock_slew_driver $pin]
      if {$driver eq ""} {
        continue
      }
      set name [get_full_name $driver]
      if {$name in $sized} {
        continue
      }
      set master [get_property $driver ref_name]
      set index [lsearch -exact $sizes $master]
      set inst [$block findInst $name]
      if {$index < 0 || $inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "LOCKED"} {
        continue
      }
      if {$index < [llength $sizes] - 1} {
        set larger [lindex $sizes [expr {$index + 1}]]
        replace_cell $name $larger
        lappend sized $name
        utl::info FLW 940 [format "clock slew %.1f ps at %s: %s from %s to %s" \
          [lindex $row 1] [get_full_name $pin] $name $master $larger]
        continue
      }
      # the largest driver: a repeater half way to the loads that are over
      if {!$repeat || [get_property $pin direction] eq "output"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set far {}
      set sum_x 0
      set sum_y 0
      foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output" || [get_property $other slew_max] <= $target} {
          continue
        }
        set load_inst [$block findInst [get_full_name [get_cells -of_objects $other]]]
        if {$load_inst eq "NULL"} {
          continue
        }
        lappend far $other
        lassign [$load_inst getLocation] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      if {[llength $far] == 0} {
        continue
      }
      lassign [$inst getLocation] driver_x driver_y
      set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / [llength $far]) / 2}]]
      set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / [llength $far]) / 2}]]
      incr repeaters
      insert_buffer -buffer_cell $repeater -net $net -load_pins $far -location [list $x $y] \
        -buffer_name ${prefix}_$repeaters -net_name ${prefix}_${repeaters}_out
      # the tool makes the names unique, so the repeater is found as the loads' new driver
      set added [$block findInst [get_full_name [clock_slew_driver $pin]]]
      [[$added findITerm Y] getNet] setSigType CLOCK
      lappend sized $name [$added getName]
      utl::info FLW 942 [format "clock slew %.1f ps at %s: %s put in half way from %s to %d load(s)" \
        [lindex $row 1] [get_full_name $pin] $repeater $name [llength $far]]
    }
    if {[llength $sized] == 0} {
      break
    }
    uplevel 1 $update
  }
  set over [clock_slew_pins $target]
  foreach row $over {
    utl::info FLW 941 [format "clock slew %.1f ps at %s is left over %.1f ps" \
      [lindex $row 1] [get_full_name [lindex $row 0]] $target]
  }
  return $over
}
