source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
# OpenSTA keeps one library a name, so a macro view that serves both corners is read again at
# the fast corner as a renamed copy
file mkdir $::env(BUILD)/views
foreach lib $::env(FAST_LIB_FILES) {
  if { [lsearch -exact $::env(SLOW_LIB_FILES) $lib] >= 0 } {
    set source [open $lib]
    set text [read $source]
    close $source
    regsub {library\s*\(\s*([^)\s]+)\s*\)} $text {library(\1_fast)} text
    set lib $::env(BUILD)/views/[file rootname [file tail $lib]]_fast.lib
    set copy [open $lib w]
    puts -nonewline $copy $text
    close $copy
  }
  read_liberty -corner fast $lib
}

# design
if { [file extension $stage_input] == ".v" } {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
read_constraints $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

file mkdir $::env(BUILD)/reports
set block [ord::get_db_block]
if { [llength [$block getTrackGrids]] > 0 } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
