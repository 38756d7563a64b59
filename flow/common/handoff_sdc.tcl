# one session a mode, on the finished layout: the port budgets count from the mean clock arrival
# of the extracted layout at SS, so they are read after the parasitics
set mode $::env(HANDOFF_MODE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/final.odb
read_spef $::env(BUILD)/final.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(LEVEL)_$mode.sdc
