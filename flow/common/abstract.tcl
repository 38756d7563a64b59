# one corner a session: with several loaded, the fast view would get the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_SOURCE)

# the SDC here has no set_driving_cell, which would otherwise count into every arc. The tree
# is built, so the clocks are propagated and the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# views written before routing, for a top that starts early, use estimated wires
if { $::env(ABSTRACT_SPEF) ne "" } {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $::env(BUILD)/$::env(LEVEL)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(LEVEL).lef
}
