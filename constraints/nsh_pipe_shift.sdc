set ::timing_mode shift

# test mode held on, scan enable timed from its port
set_case_analysis 1 [get_ports scan_mode]
