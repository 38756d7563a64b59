set stage_input $::env(BUILD)/1_synth.v
source $::env(FLOW_DIR)/common/open.tcl

set height $::env(CORE_HEIGHT)
set halo $::env(MACRO_HALO)
set cell_area [standard_cell_area]

# register files on the east edge, the in-flight payload above the writeback payload, pins
# facing west into the logic
set inflight [get_macros fakeregfile_64x64]
set writeback [get_macros fakeregfile_32x46]
if { [llength $inflight] != 1 || [llength $writeback] != 1 } {
  utl::error FLW 24 "expected one 64x64 and one 32x46 register file."
}
set inflight_height [ord::dbu_to_microns [[$inflight getMaster] getHeight]]
set writeback_height [ord::dbu_to_microns [[$writeback getMaster] getHeight]]
set stack_height [expr { $inflight_height + $writeback_height }]

proc place_register_files { width } {
  global inflight writeback height stack_height writeback_height
  set x0 0.432
  set y0 0.54
  set bottom [expr { $y0 + [snap_to_rows [expr { ($height - $stack_height) / 2 }]] }]
  foreach macro [list $inflight $writeback] {
    $macro setPlacementStatus PLACED
  }
  foreach { macro y } [list $writeback $bottom $inflight [expr { $bottom + $writeback_height }]] {
    set x [snap_down [expr { $x0 + $width - [ord::dbu_to_microns [[$macro getMaster] getWidth]] }] 0.048]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0 -allow_overlap
  }
}

# width from the synthesized cell area, as for the bank
set trial_width [snap_up 40 0.432]
make_outline $trial_width $height
place_register_files $trial_width
cut_rows -halo_width_x $halo -halo_width_y $halo
set blocked [expr { $trial_width * $height - [row_area] }]
set width [expr { round(($cell_area * 100.0 / $::env(CORE_UTILIZATION) + $blocked) / $height / 0.432) * 0.432 }]
utl::info FLW 23 "tracker outline $width x $height um, $blocked um2 of it under register files and halos"

make_outline $width $height
place_register_files $width

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins
# bank messages and completions face the banks and the west strip, the memory channel faces the
# east strip above the register files
set top_y [expr { $height + 1.08 }]
set rf_top [expr { [ord::dbu_to_microns [[$inflight getBBox] yMax]] + $halo }]
pin_group "left:0-$top_y" {trk_valid trk_kind trk_txn trk_set trk_tag trk_record trk_credit trk_victim_ack}
pin_group "left:0-$top_y" {cpl_valid cpl_txn cpl_status cpl_record cpl_credit stat_*}
pin_group "right:$rf_top-$top_y" {mc_ready mc_valid mc_data mc_rsp_valid mc_rsp_data}
pin_group "bottom:0-[expr { $width + 0.864 }]" {clk rst_n test_mode scan_en scan_in scan_out}
check_pin_groups
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

repair_tie_fanout -separation 1 [tie_pin TIELO]
repair_tie_fanout -separation 1 [tie_pin TIEHI]

check_macros
report_floorplan $cell_area
write_db $::env(BUILD)/2_floorplan.odb
