# Timing ECO on the routed top. The routed wires are extracted as sign-off extracts them,
# transition and setup are repaired against those parasitics, and only the nets whose pins
# were added, resized or moved are routed again.
#
# The database is read without the SDC that the routing stage wrote: that one holds the
# reference register of the port budgets as the clock-tree step chose it from the placement's
# estimate, 2 to 5 ps from the mean clock arrival once the wires are extracted (u_reset_tree's
# pipe_q[1] for core_clk and the bus reset synchroniser for buf_clk, on the layout of commit
# 482f903). The constraints are read after the extraction, so that the budgets count from the
# register that sign-off picks on the same wires.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_3_routed.odb
# the wire estimate of the nets that a round changes, as the flow's stages use it
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}
source [file join [file dirname [info script]] eco_procs.tcl]

set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
extract_routed $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_state "round 0, extracted"

eco_rounds $spef 5_4_eco

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
