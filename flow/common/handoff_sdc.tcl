# Constraints of one mode as the integrator reads them: the port budgets are resolved against
# the routed clock tree at every corner, so the written file needs no helper script.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics of each corner, ahead of the constraints that measure the tree
foreach {corner spef} $::env(HANDOFF_PARASITICS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_SDC)
write_sdc -no_timestamp $written

# write_sdc names the slow library of each driving cell, which a session at another corner
# does not have, so the library is dropped and the cell is found at whatever corner is loaded.
set file [open $written]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $written w]
puts -nonewline $file $text
close $file
