source /opt/signoff/sdc.tcl

# the flow reads this file alone, and sign-off reads a mode file ahead of it that sets timing_mode and holds the scan inputs
if {![info exists ::timing_mode]} {
    set ::timing_mode flow
}

# core clock
if {$::timing_mode eq "shift"} {
    set core_period 10000.0
    set setup_margin 300.0
} else {
    set core_period 689.6
    set setup_margin 20.7
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup $setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have one typical view, so they take twice the derate at every corner
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# port environment
# the script that writes the timing views sets block_views, because the timing model would count the clock port's driver into every arc
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ports, registered on both sides of the boundary with half the period on each side
set core_arrival [at_mean_arrival core_clk]
set half_period [expr {0.5 * $core_period}]
set inputs [get_ports {rst_n in_* scan_in*}]
set_input_delay {*}$core_arrival -max $half_period $inputs
set_input_delay {*}$core_arrival -min 0 $inputs

# scan_en fans out unregistered to clock gates and scan flops, and changes only in the shift mode, where
# sign-off times it from the port at 10 ns. scan_mode is static through a test and held by case analysis
# in both sign-off modes. the flow gives both the whole period.
set test_inputs [get_ports {scan_en scan_mode}]
if {$::timing_mode eq "flow"} {
    set_input_delay {*}$core_arrival -max 0 $test_inputs
} else {
    set_input_delay {*}$core_arrival -max $half_period $test_inputs
}
set_input_delay {*}$core_arrival -min 0 $test_inputs
set outputs [get_ports {res_* scan_out*}]
set_output_delay {*}$core_arrival -max $half_period $outputs
set_output_delay {*}$core_arrival -min 0 $outputs
