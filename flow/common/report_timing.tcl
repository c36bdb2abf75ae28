# Timing of a saved stage: wires estimated from placement up to the clock tree, extracted
# once routed. Setup binds at the slow corner, hold is the worse of both corners.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(LAYOUT_DB)]]
load_design $stage.odb $stage.sdc

if {[string match {[56]_*} $stage]} {
  set wires "extracted"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(TIMING_REPORT).spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  set wires "estimated from placement"
  estimate_parasitics -placement
}

set report $::env(TIMING_REPORT)
set header [open $report w]
puts $header "stage $stage, wires $wires"
close $header
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
