set ::timing_mode func

# operation holds scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en scan_mode}]
