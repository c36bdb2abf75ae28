source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(LAYOUT_DB)]]
load_design $stage.odb $stage.sdc
source [file join [file dirname [info script]] geometry.tcl]
estimate_parasitics -placement

set report [open $::env(PLACED_REPORT) w]
set block [ord::get_db_block]

# size
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cells %d (taps aside), cell area %.0f um2, pipes %.0f um2, core %.0f um2" \
  $cells $cell_area $macro_area $core_area]
puts $report [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "utilisation %.1f%% of the core with the pipes, %.1f%% of the core beside them" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# The flow's constraints time scan_en and scan_mode against core_clk at the functional
# period, while sign-off times scan_en at 10 ns in shift and holds scan_mode; both figures are given.
puts $report "\nall paths as the flow's constraints give them"
close $report
report_wns -digits 1 >> $::env(PLACED_REPORT)
report_tns -digits 1 >> $::env(PLACED_REPORT)
set_false_path -setup -from [get_ports {scan_en scan_mode}]
set report [open $::env(PLACED_REPORT) a]
puts $report "\nwithout the setup of paths from scan_en and scan_mode"
close $report
report_wns -digits 1 >> $::env(PLACED_REPORT)
report_tns -digits 1 >> $::env(PLACED_REPORT)
report_worst_slack -min -digits 1 >> $::env(PLACED_REPORT)

# worst path of each interface
set report [open $::env(PLACED_REPORT) a]
puts $report "\nworst setup path by interface"
close $report
foreach {label option objects} [list \
  "lane inputs" -from [get_ports {hdr*_valid hdr*_first hdr*_last hdr*_tag* hdr*_data*}] \
  "ready outputs" -to [get_ports hdr*_ready] \
  "result outputs" -to [get_ports res*] \
  "bus inputs" -from [get_ports pb_in*] \
  "bus outputs" -to [get_ports pb_out*] \
  "scan inputs" -from [get_ports scan_in*] \
  "scan outputs" -to [get_ports scan_out*] \
  "into the pipes" -to [get_pins -of_objects [get_cells u_pipe*] -filter "direction == input"] \
  "out of the pipes" -through [get_pins -of_objects [get_cells u_pipe*] -filter "direction == output"]] {
  set report [open $::env(PLACED_REPORT) a]
  puts $report "-- $label"
  close $report
  report_checks $option $objects -path_delay max -format end -digits 1 >> $::env(PLACED_REPORT)
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 >> $::env(PLACED_REPORT)

# signal nets over a pipe, which the channels should leave at none
set report [open $::env(PLACED_REPORT) a]
set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nsh_pipe"} {
    lappend pipes [$inst getBBox]
  }
}
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "nsh_pipe"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach box $pipes {
    if {$y_low < [$box yMin] && $y_high > [$box yMax] && $x_high > [$box xMin] && $x_low < [$box xMax]} {
      incr over
      break
    }
  }
}
puts $report [format "\nsignal nets with cells on both sides of a pipe row and over a pipe column: %d" $over]
close $report
