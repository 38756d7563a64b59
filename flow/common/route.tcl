set ::clock_tree_built 1
set stage_input $::env(BUILD)/7_groute.odb
source $::env(FLOW_DIR)/common/open.tcl

detailed_route -output_drc $::env(BUILD)/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1

if { ![design_is_routed] } {
  utl::error FLW 43 "nets are left unrouted."
}
write_db $::env(BUILD)/8_route.odb

# parasitics for the ECO, extracted after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/8_route.spef
