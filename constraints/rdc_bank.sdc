set clk_period 943
if {[info exists shift_period]} {
  set clk_period $shift_period
}

# clk, after the top's root gate for this bank
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the directory SRAM has a typical view only, so its delays take twice the derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# a boundary path runs flop to flop across the top. each partition keeps 40% of the period and
# the flight takes 20%, so 60% (566 ps) lies outside. a minimum of 0 takes no credit for the
# sender's clock-to-output, so each partition closes its own hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $clk_period}]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
