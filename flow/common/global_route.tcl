set ::clock_tree_built 1
set stage_input $::env(BUILD)/6_cts.odb
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_util.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
# a level may give some layers an adjustment of their own, as layer and value pairs
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(BUILD)/reports/7_congestion.rpt
estimate_parasitics -global_routing

# slew and capacitance on the routed estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/7_congestion_design.rpt
estimate_parasitics -global_routing

# setup in the functional mode, hold in both
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/7_congestion_timing.rpt
estimate_parasitics -global_routing

utl::info FLW 42 "placement violations: [check_placement -verbose]"
check_constraints
global_connect
check_supplies $::env(SUPPLY_NETS)
report_clock_tree_summary $::env(BUILD)/reports/7_groute_clock.txt
report_metrics_summary 7_groute
write_db $::env(BUILD)/7_groute.odb
