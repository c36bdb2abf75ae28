set block [ord::get_db_block]

# Chain k below 64 passes through pipe k / 8, its chain k % 8. Chains 84 to 87 hold the
# bus stages on buf_clk and the rest the top's core_clk flops. Every chain starts on the
# flop nearest its scan_in pin and ends on the flop nearest its scan_out pin, and a pipe
# chain also passes the flops nearest the pipe's scan pins, so no hop runs unregistered
# across the spine.
set pipe_chains 8
set bus_chains {84 85 86 87}
set chains [llength [get_ports scan_in*]]

proc centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set term [$driver findITerm $input]
        if {$term ne "NULL"} {
          set next [$term getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc take_nearest {domain x y} {
  upvar #0 ::scan_free free
  set best ""
  set best_distance 1e30
  foreach inst [dict keys [dict get $free $domain]] {
    lassign [dict get $free $domain $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 831 "no $domain flop left for a scan chain"
  }
  dict unset free $domain $best
  return $best
}

proc port_centre {name} {
  centre [[[ord::get_db_block] findBTerm $name] getBBox]
}

# drop a constant's tie cell once nothing reads it
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne ""} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

proc net_of_output {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[regsub -all {[][]} $term {}]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain, with their centres
set ::scan_free [dict create core_clk {} buf_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {$port ni {core_clk buf_clk}} {
    utl::error FLW 832 "scan flop [$inst getName] has no clock port behind it"
  }
  dict set ::scan_free $port $inst [centre [$inst getBBox]]
}
set counts [lmap domain {core_clk buf_clk} {dict size [dict get $::scan_free $domain]}]
utl::info FLW 833 "scan flops: [lindex $counts 0] on core_clk, [lindex $counts 1] on buf_clk"

# pipes in name order, u_pipe0 to u_pipe7
set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nsh_pipe"} {
    lappend pipes [$inst getName]
  }
}
set pipes [lsort -dictionary $pipes]

# flops beside the pipes' scan pins, then beside the top's scan pins
for {set chain 0} {$chain < [llength $pipes] * $pipe_chains} {incr chain} {
  set pipe [$block findInst [lindex $pipes [expr {$chain / $pipe_chains}]]]
  set index [expr {$chain % $pipe_chains}]
  set pipe_in($chain) [$pipe findITerm "scan_in\[$index\]"]
  set pipe_out($chain) [$pipe findITerm "scan_out\[$index\]"]
  set before_pipe($chain) [take_nearest core_clk {*}[centre [$pipe_in($chain) getBBox]]]
  set after_pipe($chain) [take_nearest core_clk {*}[centre [$pipe_out($chain) getBBox]]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set domain [expr {$chain in $bus_chains ? "buf_clk" : "core_clk"}]
  set head($chain) [take_nearest $domain {*}[port_centre "scan_in\[$chain\]"]]
  set tail($chain) [take_nearest $domain {*}[port_centre "scan_out\[$chain\]"]]
}

# A pipe chain's hops from its pins to the pipe and back are timed in operation too, so
# flops nearest to points at most 250 um apart on the way are taken into the chain.
proc waypoints {from to} {
  upvar #0 ::scan_free free
  lassign [centre [$from getBBox]] x0 y0
  lassign [centre [$to getBBox]] x1 y1
  set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 250.0))}]
  set taken {}
  for {set step 1} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    lappend taken [take_nearest core_clk [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
  return $taken
}

for {set chain 0} {$chain < [llength $pipes] * $pipe_chains} {incr chain} {
  set way_in($chain) [waypoints $head($chain) $before_pipe($chain)]
  set way_out($chain) [waypoints $after_pipe($chain) $tail($chain)]
}

# The other flops of a domain are shared out in bands of equal count from south to north,
# in the order of the chains' pins. A band is cut into slices by height, run west to
# east, back, and west to east again, so that a chain starts near its west pin and ends
# near its east pin; the bus stages' chains take one slice, since their flops sit in two
# columns half the die apart. Within a slice the chain goes up and down columns 10 um wide.
set slices [dict create core_clk 3 buf_clk 1]

proc order_band {flops count} {
  set sorted [lsort -real -index 2 $flops]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set ordered {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set keyed {}
    foreach flop [lrange $sorted [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]] {
      lassign $flop inst x y
      set column [expr {int(floor($x / 10.0))}]
      lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set part [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    if {$slice % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}[lmap item $part {lindex $item 0}]
  }
  return $ordered
}

foreach domain {core_clk buf_clk} {
  set owners {}
  for {set chain [expr {[llength $pipes] * $pipe_chains}]} {$chain < $chains} {incr chain} {
    if {($chain in $bus_chains) == ($domain eq "buf_clk")} {
      lappend owners [list $chain [lindex [port_centre "scan_in\[$chain\]"] 1]]
    }
  }
  set owners [lsort -real -index 1 $owners]
  set flops [lsort -real -index 2 [lmap inst [dict keys [dict get $::scan_free $domain]] {
    list $inst {*}[dict get $::scan_free $domain $inst]
  }]]
  set size [expr {int(ceil(double([llength $flops]) / [llength $owners]))}]
  set position 0
  foreach owner $owners {
    set chain [lindex $owner 0]
    set body($chain) [order_band [lrange $flops $position [expr {$position + $size - 1}]] [dict get $slices $domain]]
    incr position $size
  }
}

# stitch
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[info exists pipe_in($chain)]} {
    set order [concat $head($chain) $way_in($chain) $before_pipe($chain) pipe \
      $after_pipe($chain) $way_out($chain) $tail($chain)]
  } else {
    set order [concat $head($chain) $body($chain) $tail($chain)]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  set position 0
  foreach inst $order {
    if {$inst eq "pipe"} {
      set constant [$pipe_in($chain) getNet]
      $pipe_in($chain) disconnect
      remove_unloaded $constant
      $pipe_in($chain) connect $net
      puts $listing "$chain $position [[$pipe_in($chain) getInst] getName]/[[$pipe_in($chain) getMTerm] getName]"
      set net [$pipe_out($chain) getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$pipe_out($chain) getInst] getName]_scan_out_$chain"]
        $pipe_out($chain) connect $net
      }
      continue
    }
    [$inst findITerm SI] connect $net
    puts $listing "$chain $position [$inst getName]"
    set net [net_of_output $inst QN]
    incr position
  }

  # the tail drives scan_out in place of the constant that the netlist gave it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  remove_unloaded $constant
  $port connect $net
  set longest [expr {max($longest, $position)}]
}
close $listing

if {$longest > 1000} {
  utl::warn FLW 834 "the longest top chain holds $longest flops"
}
utl::info FLW 835 "scan stitch: $chains chains, the longest with $longest top flops"
