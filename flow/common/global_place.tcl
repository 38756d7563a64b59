set stage_input $::env(BUILD)/4_scan.odb
source $::env(FLOW_DIR)/common/open.tcl

check_constraints
check_macros

# synthesis buffers go, and every port gets its own buffer beside its pin
remove_buffers
buffer_ports

# placement is timed in the functional mode. the flow SDC leaves the test controls free at the
# functional period, where no scan-enable tree meets its budget and sign-off never times it.
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]

global_connect
check_supplies $::env(SUPPLY_NETS) 1
report_metrics_summary 5_1_global_place
write_db $::env(BUILD)/5_1_global_place.odb
