# usage: LEVEL=nsh_classifier|nsh_pipe MODE=func|shift CORNER=SS_aged|TT|FF sta -no_init -exit checks/clock_slew.tcl
# (checks/clock_slew.sh sets the other variables)
# Slew of every pin on a clock path, the level's clock ports among them, against the SDC's
# clock-path limit (set_max_transition -clock_path), on one level's routed netlist and
# parasitics, in one mode at one corner.
# A hardened pipe in the top is read as its Liberty view: its own pins are the pipe level's.
set passed 0
set failed 0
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
  }
  line "$verdict $item: $text"
}

proc finish {} {
  line "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc abort {text} {
  result FAIL input/$::mode/$::corner $text
  finish
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "unset"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unset"}]
foreach variable {ROOT LEVEL MODULE MODE CORNER LIBERTY NETLIST SPEF SDC WORK} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    abort "$variable is not set"
  }
}
set root [file normalize $::env(ROOT)]
set level $::env(LEVEL)
if {$level ni {nsh_pipe nsh_classifier}} {
  abort "unknown level $level"
}
set work $::env(WORK)
set libraries [lmap file $::env(LIBERTY) {file normalize $file}]
set netlist [file normalize $::env(NETLIST)]
set spef [file normalize $::env(SPEF)]
set sdc_files [lmap file $::env(SDC) {file join $root $file}]
foreach file [concat $libraries [list $netlist $spef] $sdc_files] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}

# libraries, with the clock gates' Liberty mended for OpenSTA, so that the gated trees stay
# in the clock network in the shift mode (checks/gate_liberty.tcl)
source [file join $root checks gate_liberty.tcl]
read_check_liberty $libraries [file join $work liberty]
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time 1ps$} $units]} {
  abort "the session's time unit is not 1ps: [string trim [lindex [split $units \n] 0]]"
}

# netlist and parasitics
if {[catch {read_verilog $netlist} message]} {
  abort "read_verilog $netlist: $message"
}
set module $::env(MODULE)
if {[catch {link_design $module} message]} {
  abort "link_design $module failed: $message"
}
set unresolved {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] in {"" NULL}} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unresolved]} {
  abort "[llength $unresolved] cells without a Liberty view, first [lindex $unresolved 0]"
}

# constraints, from the project's root as sign-off reads them, for the built tree; the
# clock-path limits are taken from the SDC's own set_max_transition lines as it runs
set ::clock_tree_built 1
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    if {[llength $values] != 1} {
      error "set_max_transition $args: no single limit"
    }
    lappend ::clock_path_limits [lindex $values 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
cd $root
if {[catch {apply {{files} { foreach file $files { source $file } }} $sdc_files} message]} {
  abort "SDC: $message"
}
if {![llength $::clock_path_limits]} {
  abort "the SDC sets no clock-path transition limit"
}
set limit [tcl::mathfunc::min {*}$::clock_path_limits]
if {[catch {read_spef $spef} message]} {
  abort "read_spef $spef: $message"
}
set_propagated_clock [all_clocks]

# every net with a driver and a load is annotated, or the figures would be estimates
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  abort "no parasitic annotation report: [string trim $annotation]"
}
if {$unannotated > 0} {
  abort "$unannotated drivers have no parasitics in $spef"
}

# clock-path pins over the limit, worst first: the cells' pins and the level's own ports
set clock_pins 0
set over {}
set worst {"" 0.0}
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst 1]} {
    set worst [list [get_full_name $pin] $slew]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$clock_pins == 0} {
  abort "no pin lies on a clock path"
}
set item slew/$mode/$corner
set over [lsort -real -decreasing -index 1 $over]
if {[llength $over]} {
  set worst [lmap row [lrange $over 0 1] {format "%s %.2f ps" {*}$row}]
  result FAIL $item "[llength $over] of $clock_pins clock-path pins over the SDC's limit of [format %g $limit] ps; worst [join $worst {, }]"
  foreach row [lrange $over 2 end] {
    line [format "  %s %.2f ps" {*}$row]
  }
} else {
  result PASS $item "$clock_pins clock-path pins within the SDC's limit of [format %g $limit] ps; worst [format {%s %.2f ps} {*}$worst]"
}
finish
