# gatesyn script for a hardened partition; the make include passes the design in SYNTH_*
set thread_count $::env(SYNTH_THREADS)
set_thread_count $thread_count

# libraries: LVT first, which sets the units, then RVT, SLVT and the macros last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, for sign-off's register check and for eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high
report_results
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $::env(SYNTH_REPORTS)/checks.txt
write_register_record $::env(SYNTH_REPORTS)/registers.txt
write_netlist $::env(SYNTH_NETLIST)
