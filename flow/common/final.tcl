set ::clock_tree_built 1
set stage_input $::env(BUILD)/$::env(FINAL_SOURCE)
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_util.tcl

# fill
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 44 "placement violations: [check_placement -verbose]"
check_supplies $::env(SUPPLY_NETS)

# the database and its netlist are written before extraction, which would drop the router's patches
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/final.spef
}
report_clock_tree_summary $::env(BUILD)/reports/9_final_clock.txt
report_metrics_summary 9_final
