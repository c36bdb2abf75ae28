# Test input of the clock-path slew check: the SDC of clock_tree.v without a clock-path limit
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 10 [all_inputs]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_max_transition 100 [current_design]
