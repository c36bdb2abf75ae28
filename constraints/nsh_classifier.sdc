source /opt/signoff/sdc.tcl

# the flow reads this file alone, and sign-off reads a mode file ahead of it that sets timing_mode and holds the scan inputs
if {![info exists ::timing_mode]} {
    set ::timing_mode flow
}

# clocks
if {$::timing_mode eq "shift"} {
    set core_period 10000.0
    set buffer_period 10000.0
    set core_margin 300.0
    set buffer_margin 300.0
} else {
    set core_period 689.6
    set buffer_period 800.0
    set core_margin 20.7
    set buffer_margin 24.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name buf_clk -period $buffer_period [get_ports buf_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup $core_margin [get_clocks core_clk]
set_clock_uncertainty -setup $buffer_margin [get_clocks buf_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# port environment
# the script that writes the timing views sets block_views, because the timing model would count the clock port's driver into every arc
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets as shares of the period
if {$::timing_mode eq "shift"} {
    set lane_share 0.5
    set bus_share 0.5
} else {
    set lane_share 0.4
    set bus_share 0.45
}
set result_share 0.5
set test_share 0.5
set core_arrival [at_mean_arrival core_clk]
set buffer_arrival [at_mean_arrival buf_clk]

# header lanes
set lane_inputs [get_ports {hdr*_valid hdr*_first hdr*_last hdr*_tag* hdr*_data*}]
set_input_delay {*}$core_arrival -max [expr {$lane_share * $core_period}] $lane_inputs
set_input_delay {*}$core_arrival -min 0 $lane_inputs
set_output_delay {*}$core_arrival -max [expr {$lane_share * $core_period}] [get_ports hdr*_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports hdr*_ready]

# result streams
set_output_delay {*}$core_arrival -max [expr {$result_share * $core_period}] [get_ports res*]
set_output_delay {*}$core_arrival -min 0 [get_ports res*]

# packet buffer bus
set_input_delay {*}$buffer_arrival -max [expr {$bus_share * $buffer_period}] [get_ports pb_in*]
set_input_delay {*}$buffer_arrival -min 0 [get_ports pb_in*]
set_output_delay {*}$buffer_arrival -max [expr {$bus_share * $buffer_period}] [get_ports pb_out*]
set_output_delay {*}$buffer_arrival -min 0 [get_ports pb_out*]

# test ports
# the bus stages' flops are stitched into the four highest chains, on buf_clk, and every other chain is on core_clk
set bus_chains {84 85 86 87}
set core_scan_in {}
set core_scan_out {}
set bus_scan_in {}
set bus_scan_out {}
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain in $bus_chains} {
        lappend bus_scan_in "scan_in\[$chain\]"
        lappend bus_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_test_inputs [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -max [expr {$test_share * $core_period}] $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs

# scan_en fans out unregistered to clock gates, scan flops and the pipes, and changes only in the shift
# mode, where sign-off times it from the port with both clocks at 10 ns. scan_mode is static through a
# test and held by case analysis in both sign-off modes. the flow gives both the whole period.
set test_controls [get_ports {scan_en scan_mode}]
if {$::timing_mode eq "flow"} {
    set_input_delay {*}$core_arrival -max 0 $test_controls
} else {
    set_input_delay {*}$core_arrival -max [expr {$test_share * $core_period}] $test_controls
}
set_input_delay {*}$core_arrival -min 0 $test_controls
set_output_delay {*}$core_arrival -max [expr {$test_share * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$buffer_arrival -max [expr {$test_share * $buffer_period}] [get_ports $bus_scan_in]
set_input_delay {*}$buffer_arrival -min 0 [get_ports $bus_scan_in]
set_output_delay {*}$buffer_arrival -max [expr {$test_share * $buffer_period}] [get_ports $bus_scan_out]
set_output_delay {*}$buffer_arrival -min 0 [get_ports $bus_scan_out]

# flow only, where scan_en is left free
if {$::timing_mode eq "flow"} {
    # cut scan_en into the bus stages, because the flow's two clocks have unrelated periods; sign-off times these paths in the shift mode, where both clocks run at 10 ns
    set_false_path -from [get_ports scan_en] -to [get_clocks buf_clk]
    # no setup from scan_en and scan_mode at the functional period across 16,000 pins, because scan_en changes only in the shift mode, where sign-off times its setup and hold at 10 ns, and scan_mode is static through a test; their hold stays for repair
    set_false_path -setup -from $test_controls
}

# resets
# bound core_rst_n to one core_clk period, since it may change at any time and reaches only its synchroniser's first stage
set_max_delay 689.6 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on core_rst_n, because its synchroniser may sample it at any phase
set_false_path -hold -from [get_ports core_rst_n]
# bound buf_rst_n to one buf_clk period, since it may change at any time and reaches only its synchroniser's first stage
set_max_delay 800 -ignore_clock_latency -from [get_ports buf_rst_n]
# no hold check on buf_rst_n, because its synchroniser may sample it at any phase
set_false_path -hold -from [get_ports buf_rst_n]
