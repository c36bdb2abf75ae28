# Timing view of the routed block at one corner, and its abstract, in a session of their
# own: with several corners loaded the fast view takes the slow clock-to-output. The
# constraints are read without driving cells, which the timing model would add to every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::block_views 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

file mkdir $::env(VIEWS_DIR)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME).$::env(VIEW_NAME).lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
