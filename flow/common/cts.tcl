set stage_input $::env(BUILD)/5_place.odb
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_util.tcl
estimate_parasitics -placement

# clock wires run on M4 and above, whose resistance is well below the platform's average
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# memories
# the tree builder would give the macros a coarsely balanced tree of their own, so their clock
# pins leave the net while the tree is built and are hung a few levels above the nearest
# register leaf afterwards. the early clock covers most of a memory's input hold time.
set memory_clocks {}
foreach inst [get_macros fake*] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
      lappend memory_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)

foreach pair $memory_clocks {
  lassign $pair iterm root
  hang_on_tree $iterm $root $::env(MEMORY_CLOCK_LEAD)
}

# entry buffer, unless the level put it in before balancing its own branches
if { $::env(CTS_ENTRY_BUFFER) ne "" && [$block findInst clock_entry] eq "NULL" } {
  insert_clock_entry
}
set entry [$block findInst clock_entry]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
if { $entry ne "NULL" } {
  $entry setPlacementStatus FIRM
  lassign [$entry getLocation] entry_x entry_y
  utl::info FLW 52 "clock entry buffer at ([expr { $entry_x / 1000.0 }], [expr { $entry_y / 1000.0 }]) um."
}

# port budgets count from the tree's mean arrival, so the SDC is read again now that it exists
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_tree_summary $::env(BUILD)/reports/6_cts_clock.txt
write_db $::env(BUILD)/6_1_tree.odb

# setup in the functional mode, then hold with the test controls free, so that shift paths
# and the reset bypasses are repaired as well
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
utl::info FLW 41 "placement violations: [check_placement -verbose]"
estimate_parasitics -placement

check_constraints
global_connect
check_supplies $::env(SUPPLY_NETS)
report_metrics_summary 6_cts
write_db $::env(BUILD)/6_cts.odb
