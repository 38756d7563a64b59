set ::clock_tree_built 1
set stage_input $::env(BUILD)/8_route.odb
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_util.tcl

# hold, and any setup it costs, on the extracted wires of the routed layout
# one extraction serves both corners; a read without -corner annotates only one of them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/8_route.spef
}
report_metrics_summary 8_1_eco_before

proc cell_list { } {
  lmap inst [[ord::get_db_block] getInsts] { list [$inst getName] [[$inst getMaster] getName] }
}
set before [cell_list]

global_route -start_incremental
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/8_1_eco_congestion.rpt

# a repair that changed no cell leaves the routing as it is
if { [cell_list] ne $before } {
  detailed_route -output_drc $::env(BUILD)/reports/8_1_eco_drc.rpt -droute_end_iter 30 -verbose 1
} else {
  utl::info FLW 46 "the repairs changed no cell; the routing stands."
}
if { ![design_is_routed] } {
  utl::error FLW 45 "nets are left unrouted after the ECO."
}
global_connect
write_db $::env(BUILD)/8_1_eco.odb
