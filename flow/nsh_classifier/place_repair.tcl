# Setup is repaired here already, ahead of legalisation, because the stock flow leaves it
# to the clock tree step, and the bus and dispatch paths cross half the die.

# The flow's constraints leave scan_en and scan_mode free so that shift paths get hold
# repair, which also times their trees of 16,000 pins against core_clk. Sign-off holds
# both at 0 in func and times them at 10 ns in shift, so their setup is left out of this
# repair only; their hold stays.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
repair_timing_helper -setup

# repair removes buffers that the slew repair had put in
repair_design_helper
