# functional mode
# test controls are tied off in the chip outside test, so the scan muxes and the reset bypass stay idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
