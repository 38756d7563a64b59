set stage_input $::env(BUILD)/5_1_global_place.odb
source $::env(FLOW_DIR)/common/open.tcl
estimate_parasitics -placement

# slew, capacitance and fanout, including the scan enable tree
repair_design
detailed_placement

# setup at both corners, in the functional mode as for global placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
utl::info FLW 40 "placement violations: [check_placement -verbose]"
estimate_parasitics -placement

check_constraints
check_macros
global_connect
check_supplies $::env(SUPPLY_NETS)
report_metrics_summary 5_place
write_db $::env(BUILD)/5_place.odb
