set ::timing_mode shift

# shift holds scan enable and test mode on
set_case_analysis 1 [get_ports {scan_en scan_mode}]
