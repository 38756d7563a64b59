# functional mode
# the chip ties the test controls off outside test, so the scan muxes and reset bypasses stay idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
