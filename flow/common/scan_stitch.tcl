# Chains are stitched by location after the first global placement, ahead of port
# buffering. Chain c starts at the flop nearest scan_in[c] and ends at the flop nearest
# scan_out[c]; in between it runs down the west half of its strip of the die and back up
# the east half, band by band of rows. SDFH gives QN, so each stage inverts the shift data.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set chains $::env(SCAN_CHAINS)
set band_height 2.16

proc box_center {box} {
  upvar to_um to_um
  list [expr {([$box xMin] + [$box xMax]) * 0.5 * $to_um}] \
    [expr {([$box yMin] + [$box yMax]) * 0.5 * $to_um}]
}

proc take_nearest {port_name} {
  upvar flops flops block block to_um to_um
  lassign [box_center [[$block findBTerm $port_name] getBBox]] port_x port_y
  set best 0
  set best_distance 1e30
  set index 0
  foreach flop $flops {
    lassign $flop inst x y
    set distance [expr {hypot($x - $port_x, $y - $port_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $flops $best 0]
  set flops [lreplace $flops $best $best]
  return $inst
}

proc serpentine {flops downward} {
  upvar band_height band_height
  set keyed {}
  foreach flop [lsort -real -index 1 $flops] {
    set band [expr {int(floor([lindex $flop 2] / $band_height))}]
    lappend keyed [list [expr {$downward ? -$band : $band}] [lindex $flop 0]]
  }
  set ordered {}
  set row {}
  set current ""
  set reverse 0
  foreach item [concat [lsort -integer -index 0 $keyed] [list {end {}}]] {
    lassign $item band inst
    if {$band ne $current} {
      lappend ordered {*}[expr {$reverse ? [lreverse $row] : $row}]
      set row {}
      set current $band
      set reverse [expr {!$reverse}]
    }
    lappend row $inst
  }
  return $ordered
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# scan flops without a chain, with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend flops [list $inst {*}[box_center [$inst getBBox]]]
  }
}
set total [llength $flops]

# first and last flop of each chain
for {set chain 0} {$chain < $chains} {incr chain} {
  set head($chain) [take_nearest "scan_in\[$chain\]"]
  set tail($chain) [take_nearest "scan_out\[$chain\]"]
}

# strips of equal count from west to east, in the order of the pins
set pin_order [lsort -real -index 1 [lmap chain [lsort -integer [array names head]] {
  list $chain [lindex [box_center [[$block findBTerm "scan_in\[$chain\]"] getBBox]] 0]
}]]
set flops [lsort -real -index 1 $flops]
set strip_size [expr {int(ceil(double([llength $flops]) / $chains))}]

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set strip 0
foreach item $pin_order {
  set chain [lindex $item 0]
  set body [lrange $flops [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
  set half [expr {[llength $body] / 2}]
  set order [concat $head($chain) \
    [serpentine [lrange $body 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $body $half end] 0] \
    $tail($chain)]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    puts $listing "$chain $position [$inst getName]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
    incr position
  }

  # the tail drives scan_out in place of the constant that the netlist gave it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  $port connect $net
  remove_unloaded $constant

  utl::info FLW 913 "scan chain $chain: [llength $order] flops"
  incr strip
}
close $listing

utl::info FLW 914 "scan stitch: $total flops in $chains chains"
