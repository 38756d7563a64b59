# Netlist and estimated parasitics of one stage's database, in the folders that flat timing reads
# from a sign-off run, so that the levels can be timed together before the top is routed. The
# tree stage's database is estimated from placement, with the tree stage's clock wires, any
# later one from its global routes.
set stage $::env(ESTIMATE_STAGE)
set ::clock_tree_built 1
set stage_input $::env(BUILD)/$stage.odb
source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]

set folder $::env(BUILD)/estimate/$stage
file mkdir $folder/layout $folder/parasitics
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $folder/layout/final.v

if { [string match 6_* $stage] } {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement -spef_file $folder/parasitics/estimate.spef
} else {
  estimate_parasitics -global_routing -spef_file $folder/parasitics/estimate.spef
}
foreach {corner name} {SS slow FF fast} {
  file rename -force $folder/parasitics/estimate_$name.spef $folder/parasitics/$corner.spef
}
