set clk_period 943
set sens_ref_clk_period 10000
if {[info exists shift_period]} {
  set clk_period $shift_period
  set sens_ref_clk_period $shift_period
}

# clk, which the timer carries through the ICG root gates to the partitions
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# sens_ref_clk
create_clock -name sens_ref_clk -period $sens_ref_clk_period [get_ports sens_ref_clk]
set_clock_uncertainty -setup 28 [get_clocks sens_ref_clk]
set_clock_uncertainty -hold 8 [get_clocks sens_ref_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set reference [at_mean_arrival sens_ref_clk]

# home-agent request and response, west
set inputs [get_ports {ha_req_valid ha_req_data* ha_rsp_ready}]
set outputs [get_ports {ha_req_ready ha_rsp_valid ha_rsp_data*}]
set_input_delay {*}$core -max 380 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 380 $outputs
set_output_delay {*}$core -min 0 $outputs

# memory channel, east
set inputs [get_ports {mc_cmd_credit mc_rsp_valid mc_rsp_data*}]
set outputs [get_ports {mc_cmd_valid mc_cmd_data*}]
set_input_delay {*}$core -max 510 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 510 $outputs
set_output_delay {*}$core -min 0 $outputs

# register port, north
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core -max 470 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 470 $outputs
set_output_delay {*}$core -min 0 $outputs

# droop alarm, north
# the chip's clock-stretch logic takes the alarm unregistered, within 250 ps of the sensor pin.
# no arc leads to that pin, so the timer warns that it is no valid start point, yet only -from
# starts a path there. the output delay of 0 only gives the port a clock
set_output_delay {*}$core 0 [get_ports droop_alarm]
set_max_delay 250 -ignore_clock_latency -from [get_pins u_sensor/alarm] -to [get_ports droop_alarm]

# test ports, south
# the chains pass straight through to the partitions, so the tester gets 40% of the period,
# the top's wiring 20% and the partition the 40% that its own budget leaves it
# every chain but the last runs on clk, the last on sens_ref_clk
set reference_chain [expr {[llength [get_ports scan_in*]] - 1}]
set budget [expr {0.4 * $clk_period}]
set inputs {test_mode scan_en}
set outputs {}
for {set chain 0} {$chain < $reference_chain} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports $inputs]
set_input_delay {*}$core -min 0 [get_ports $inputs]
set_output_delay {*}$core -max $budget [get_ports $outputs]
set_output_delay {*}$core -min 0 [get_ports $outputs]

set budget [expr {0.4 * $sens_ref_clk_period}]
set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$reference_chain\]"]
set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$reference_chain\]"]
set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$reference_chain\]"]
set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$reference_chain\]"]

# crossings between clk and sens_ref_clk
# every path between the clocks ends in a two-flop synchronizer or in a value held still until a
# synchronized toggle takes it (the code snapshot and the sensor configuration), so hold is void.
# one core cycle keeps each held value settled before its toggle can be seen
set crossing_bound 943
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sens_ref_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sens_ref_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sens_ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sens_ref_clk] -to [get_clocks clk]

# resets
# rst_n and sens_rst_n are asynchronous and enter each clock through a two-flop synchronizer,
# so hold is void. the bound keeps the copies in the two clocks within a core cycle of each other.
# the input delays only give each reset the clock that the tester drives it with in test mode.
# They count from the clock's source, not from the mean arrival at the registers, because the
# bound ignores clock latency and must cover the wire from the pin alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock sens_ref_clk 0 [get_ports sens_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n sens_rst_n}]
set_false_path -hold -from [get_ports {rst_n sens_rst_n}]
