# scan shift, both clocks at 200 MHz
set shift_period 5000

# the tester holds both test controls high for the whole shift, so every flop takes its scan
# input, the root gates pass the clock and the reset synchronizers are bypassed. note that plain
# OpenSTA passes no rising edge through an ICG whose SE is held high, so outside sign-off the
# registers behind the root gates show as unclocked in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
