# usage: LEVEL=nsh_classifier|nsh_pipe MODE=func|shift CORNER=SS_aged|FF sta -no_init -exit checks/flat_timing.tcl
# (checks/flat_timing.sh sets the other variables)
set passed 0
set failed 0
set skipped 0
set report stdout
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report [open $::env(REPORT) w]
}

proc line {text} {
  puts $::report $text
  flush $::report
}

proc result {verdict item text} {
  switch $verdict {
    PASS { incr ::passed }
    FAIL { incr ::failed }
    SKIP { incr ::skipped }
  }
  line "$verdict $item: $text"
}

proc detail {text} {
  line "  $text"
}

proc finish {} {
  set summary "$::passed passed, $::failed failed"
  if {$::skipped} {
    append summary ", $::skipped skipped"
  }
  line $summary
  exit [expr {$::failed > 0}]
}

proc abort {text} {
  result FAIL input/$::mode/$::corner $text
  finish
}

# a check that throws is a failure of that item, never a skip
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result FAIL $name "could not be evaluated: $message"
  }
}

proc ps {value} {
  return [format %.2f $value]
}

# settings
set root [file normalize [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [file join [file dirname [info script]] ..]}]]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "unset"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unset"}]
foreach variable {LEVEL MODE CORNER LIBERTY PIPE_NETLIST PIPE_SPEF SDC} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    abort "$variable is not set"
  }
}
set level $::env(LEVEL)
if {$level ni {nsh_pipe nsh_classifier}} {
  abort "unknown level $level"
}
set pipe_module nsh_pipe
set design $pipe_module
set insertion_clock core_clk
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 650.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 60.0}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : [pwd]}]
set libraries [lmap file $::env(LIBERTY) {file normalize $file}]
set netlists [list [file normalize $::env(PIPE_NETLIST)]]
set pipe_spef [file normalize $::env(PIPE_SPEF)]
set top_spef $pipe_spef
if {$level eq "nsh_classifier"} {
  if {![info exists ::env(TOP_NETLIST)] || $::env(TOP_NETLIST) eq ""} {
    abort "TOP_NETLIST is not set"
  }
  lappend netlists [file normalize $::env(TOP_NETLIST)]
  set design [expr {[info exists ::env(TOP_MODULE)] && $::env(TOP_MODULE) ne "" ? $::env(TOP_MODULE) : "nsh_classifier"}]
  set top_spef [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne "" ? [file normalize $::env(TOP_SPEF)] : ""}]
}
set sdc_files {}
foreach file $::env(SDC) {
  lappend sdc_files [file join $root $file]
}
foreach file [concat $libraries $netlists [list $pipe_spef $top_spef] $sdc_files] {
  if {$file ne "" && ![file readable $file]} {
    abort "cannot read $file"
  }
}
foreach limit [list $insertion_limit $skew_limit] {
  if {![string is double -strict $limit]} {
    abort "limit '$limit' is not a number"
  }
}

# libraries, with the clock gates' Liberty mended for OpenSTA (checks/gate_liberty.tcl)
source [file join $root checks gate_liberty.tcl]
set gate_arcs [read_check_liberty $libraries [file join $work liberty]]
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time 1ps$} $units]} {
  abort "the session's time unit is not 1ps: [string trim [lindex [split $units \n] 0]]"
}

# netlist
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    abort "read_verilog $netlist: $message"
  }
}
if {[catch {link_design $design} message]} {
  abort "link_design $design failed: $message"
}
set unresolved {}
set instance_count 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr instance_count
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unresolved]} {
  abort "[llength $unresolved] cells without a Liberty view, first [lindex $unresolved 0]"
}
set pipes {}
if {$level eq "nsh_classifier"} {
  set pipes [lsort -dictionary [lmap pipe [get_cells * -filter "ref_name == $pipe_module"] {get_full_name $pipe}]]
  if {![llength $pipes]} {
    abort "$design holds no instance of $pipe_module"
  }
}

# parasitics, read again once the constraints are in, as the timer keeps nets reduced before a late set_load
proc read_parasitics {} {
  if {$::top_spef ne ""} {
    read_spef $::top_spef
  }
  foreach pipe $::pipes {
    read_spef -path $pipe $::pipe_spef
  }
}
if {[catch read_parasitics message]} {
  abort "read_spef: $message"
}

# constraints, from the project's root as sign-off reads them; the SDC measures the built tree
set ::clock_tree_built 1
cd $root
if {[catch {apply {{files} { foreach file $files { source $file } }} $sdc_files} message]} {
  abort "SDC: $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {[catch read_parasitics message]} {
  abort "read_spef after the SDC: $message"
}
set spef_note [expr {$top_spef eq "" ? ", no top SPEF" : ""}]
result PASS input/$mode/$corner "$design, $instance_count cells, [llength $pipes] copies of $pipe_module, [llength $libraries] libraries ($gate_arcs clock gate arcs mended), [llength $sdc_files] SDC files$spef_note"

# parasitics
# A driver whose net has no load has no wire to extract, so it is listed apart and not held against the SPEF.
proc loads {driver} {
  set object {}
  foreach name [list $driver [string map {[ \\[ ] \\] * \\* ? \\?} $driver]] {
    if {![llength $object]} {
      set object [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    }
  }
  if {[llength $object] != 1} {
    error "cannot find the driver $driver"
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}
item parasitics/$mode/$corner {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts {}
  set drivers {unannotated {} "partially unannotated" {}}
  set section ""
  foreach text_line [split [string trimright $text \n] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text_line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $text_line -> driver] && $section ne ""} {
      dict lappend drivers $section $driver
    } elseif {[regexp {^  \S+$} $text_line] && $section eq "partially unannotated"} {
      continue
    } else {
      error "unparsed line in report_parasitic_annotation: '$text_line'"
    }
  }
  if {[dict size $counts] != 2} {
    error "report_parasitic_annotation gave no counts"
  }
  dict for {section names} $drivers {
    if {[llength $names] != [dict get $counts $section]} {
      error "report_parasitic_annotation counts [dict get $counts $section] $section drivers and lists [llength $names]"
    }
  }
  set unloaded {}
  set missing {}
  foreach driver [dict get $drivers unannotated] {
    if {[loads $driver]} {
      lappend missing $driver
    } else {
      lappend unloaded $driver
    }
  }
  set partial [dict get $drivers "partially unannotated"]
  set verdict [expr {[llength $missing] + [llength $partial] == 0 ? "PASS" : "FAIL"}]
  result $verdict parasitics/$mode/$corner "[llength $missing] unannotated and [llength $partial] partially unannotated drivers"
  foreach section {missing partial} label {unannotated "partially unannotated"} {
    set scopes {}
    foreach driver [set $section] {
      set head [lindex [split $driver /] 0]
      dict incr scopes [expr {$head in $pipes ? $head : $design}]
    }
    dict for {scope count} $scopes {
      detail "$label in $scope: $count"
    }
    foreach driver [lrange [set $section] 0 2] {
      detail "$label: $driver"
    }
  }
  if {[llength $unloaded]} {
    detail "[llength $unloaded] unannotated drivers without a load left out, first [lindex $unloaded 0]"
  }
}

# register clock pins: flops and memories by their timing checks, clock gates by their Liberty clock pin
set memories {}
foreach instance [get_cells -hierarchical -filter "is_memory == 1"] {
  dict set memories [get_full_name $instance] 1
}
set registers {}
set clock_pin_of {}
set unclocked {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || $arrival < -1e20} {
        dict set unclocked $name 1
        continue
      }
      set instance [string range $name 0 [string last / $name]-1]
      set kind [expr {[dict exists $memories $instance] ? "memory" : "flop"}]
      dict set registers $name [list $clock_name [expr {$arrival - $offset}] $kind]
      dict set clock_pin_of $instance $name
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $registers [get_full_name $pin]]} {
    dict set unclocked [get_full_name $pin] 1
  }
}
set gate_ports {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  set cell_name [get_property [get_property $gate liberty_cell] full_name]
  if {![dict exists $gate_ports $cell_name]} {
    dict set gate_ports $cell_name {}
    foreach port [get_lib_pins $cell_name/*] {
      if {[get_property $port is_clock]} {
        dict lappend gate_ports $cell_name [get_property $port name]
      }
    }
  }
  set instance [get_full_name $gate]
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] ni [dict get $gate_ports $cell_name]} {
      continue
    }
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || $arrival < -1e20} {
      dict set unclocked $name 1
      continue
    }
    dict set registers $name [list [get_full_name [lindex $clocks 0]] $arrival "clock gate"]
    dict set clock_pin_of $instance $name
  }
}

item clocked/$mode/$corner {
  set verdict [expr {[dict size $unclocked] ? "FAIL" : "PASS"}]
  result $verdict clocked/$mode/$corner "[dict size $unclocked] of [expr {[dict size $registers] + [dict size $unclocked]}] register clock pins without a clock arrival"
  foreach name [lrange [lsort -dictionary [dict keys $unclocked]] 0 4] {
    detail "no clock: $name"
  }
}

# setup and hold: worst slack, total negative slack, violating endpoints, worst three paths
# The path ends of one search are freed by the next, so each is read out at once.
proc slack_item {name delay} {
  set worst {}
  foreach path_end [lrange [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 3 -endpoint_path_count 1] 0 2] {
    lappend worst [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  if {![llength $worst]} {
    result FAIL $name "no constrained path"
    return
  }
  set violations {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$slack < 0 && (![dict exists $violations $endpoint] || $slack < [dict get $violations $endpoint])} {
      dict set violations $endpoint $slack
    }
  }
  set total 0.0
  foreach slack [dict values $violations] {
    set total [expr {$total + $slack}]
  }
  set wns [lindex $worst 0 0]
  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  result $verdict $name "wns [ps $wns] ps, tns [ps $total] ps, [dict size $violations] violating endpoints"
  foreach path $worst {
    lassign $path slack startpoint endpoint
    detail "slack [ps $slack] ps: $startpoint -> $endpoint"
  }
}
item setup/$mode/$corner {
  slack_item setup/$mode/$corner max
}
item hold/$mode/$corner {
  slack_item hold/$mode/$corner min
}

# insertion delay: latest arrival of the clock at its registers, pipes included
if {$mode eq "func" && $corner eq "SS_aged"} {
  item insertion/$mode/$corner {
    set counts {}
    set kind_latest {}
    set latest {}
    dict for {pin entry} $registers {
      lassign $entry clock arrival kind
      if {$clock eq $insertion_clock} {
        dict incr counts $kind
        if {![dict exists $kind_latest $kind] || $arrival > [dict get $kind_latest $kind]} {
          dict set kind_latest $kind $arrival
        }
        lappend latest [list $arrival $pin]
      }
    }
    if {![llength $latest]} {
      error "no register on $insertion_clock"
    }
    set latest [lsort -real -index 0 $latest]
    lassign [lindex $latest end] highest worst_pin
    lassign [lindex $latest 0] lowest first_pin
    set verdict [expr {$highest <= $insertion_limit ? "PASS" : "FAIL"}]
    result $verdict insertion/$mode/$corner "max [ps $highest] ps (limit [ps $insertion_limit]), min [ps $lowest] ps over [llength $latest] clock pins of $insertion_clock"
    detail "latest: $worst_pin"
    detail "earliest: $first_pin"
    detail "pins: [join [lmap {kind count} $counts {string cat "$count $kind (latest [ps [dict get $kind_latest $kind]] ps)"}] {, }]"
  }
}

# pipe boundary skew: register pairs joined through a pin of a pipe, on one clock, on different sides of it
# The budget balances the top's leaves to the pipes' flops, so a pair that ends on a clock gate, which sits
# upstream in its tree, is reported apart and not held to the limit.
proc side {pin} {
  set head [lindex [split $pin /] 0]
  return [expr {$head in $::pipes ? $head : "top"}]
}
proc group {pin} {
  lassign [dict get $::registers $pin] clock arrival kind
  return [list $clock [side $pin] [expr {$kind eq "clock gate"}]]
}
if {$mode eq "func"} {
  if {![llength $pipes]} {
    result SKIP boundary_skew/$mode/$corner "not applicable: $design alone has no pipe boundary"
  } else {
    item boundary_skew/$mode/$corner {
      set pairs {registers 0 gates 0}
      set worst {registers {0.0 {} {}} gates {0.0 {} {}}}
      set crossing 0
      set other_clock 0
      foreach pipe $pipes {
        foreach boundary [get_pins $pipe/*] {
          set launch {}
          foreach pin [get_fanin -to $boundary -flat -startpoints_only -trace_arcs enabled] {
            set name [get_full_name $pin]
            if {[dict exists $registers $name]} {
              dict lappend launch [group $name] [list [lindex [dict get $registers $name] 1] $name]
            }
          }
          if {![dict size $launch]} {
            continue
          }
          set capture {}
          foreach pin [get_fanout -from $boundary -flat -endpoints_only -trace_arcs enabled] {
            set name [get_full_name $pin]
            set instance [string range $name 0 [string last / $name]-1]
            if {[dict exists $clock_pin_of $instance]} {
              set clock_pin [dict get $clock_pin_of $instance]
              dict lappend capture [group $clock_pin] [list [lindex [dict get $registers $clock_pin] 1] $clock_pin]
            }
          }
          set joined 0
          dict for {from starts} $launch {
            set starts [lsort -real -index 0 $starts]
            dict for {to ends} $capture {
              lassign $from from_clock from_side from_gate
              lassign $to to_clock to_side to_gate
              if {$from_side eq $to_side} {
                continue
              }
              set count [expr {[llength $starts] * [llength $ends]}]
              if {$from_clock ne $to_clock} {
                incr other_clock $count
                continue
              }
              set bucket [expr {$from_gate || $to_gate ? "gates" : "registers"}]
              dict incr pairs $bucket $count
              incr joined
              set ends [lsort -real -index 0 $ends]
              foreach {start end} [list [lindex $starts 0] [lindex $ends end] [lindex $starts end] [lindex $ends 0]] {
                set skew [expr {[lindex $end 0] - [lindex $start 0]}]
                if {abs($skew) > abs([lindex [dict get $worst $bucket] 0])} {
                  dict set worst $bucket [list $skew $start $end]
                }
              }
            }
          }
          if {$joined} {
            incr crossing
          }
        }
      }
      if {![dict get $pairs registers]} {
        error "no path between registers crosses a boundary of $pipe_module"
      }
      lassign [dict get $worst registers] skew start end
      set verdict [expr {abs($skew) <= $skew_limit ? "PASS" : "FAIL"}]
      result $verdict boundary_skew/$mode/$corner "max |skew| [ps [expr {abs($skew)}]] ps (limit [ps $skew_limit]) over [dict get $pairs registers] register pairs through $crossing pipe pins"
      detail "launch [lindex $start 1] at [ps [lindex $start 0]] ps"
      detail "capture [lindex $end 1] at [ps [lindex $end 0]] ps"
      if {[dict get $pairs gates]} {
        lassign [dict get $worst gates] skew start end
        detail "clock gate pairs, not judged: max |skew| [ps [expr {abs($skew)}]] ps over [dict get $pairs gates] pairs, [lindex $start 1] at [ps [lindex $start 0]] ps to [lindex $end 1] at [ps [lindex $end 0]] ps"
      }
      if {$other_clock} {
        detail "$other_clock pairs on different clocks left out"
      }
    }
  }
}

finish
