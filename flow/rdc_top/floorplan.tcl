set stage_input $::env(BUILD)/1_synth.v
source $::env(FLOW_DIR)/common/open.tcl

set channel $::env(CHANNEL)
set halo $::env(PARTITION_HALO)
set keepout $::env(SENSOR_KEEPOUT)
set cell_area [standard_cell_area]

set banks [get_macros rdc_bank]
set tracker [get_macros rdc_tracker]
set sensor [get_macros pm_sensor]
if { [llength $banks] != 4 || [llength $tracker] != 1 || [llength $sensor] != 1 } {
  utl::error FLW 25 "expected four banks, one tracker and one sensor."
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $tracker] tracker_width tracker_height
lassign [master_size $sensor] sensor_width sensor_height

# one row, west to east: west strip, B0, B1, hub, B2, B3, tracker, east strip, with a channel
# between neighbours. The hub is a channel plus the sensor and its keep-out on both sides. The
# west strip is wider than the east strip by the tracker and one channel, which puts the
# sensor's centre on the die's centre.
set east_strip $::env(EAST_STRIP)
set west_strip [expr { $east_strip + $tracker_width + $channel }]
set hub [snap_up [expr { $channel + $sensor_width + 2 * $keepout }] 0.432]
set height [snap_to_rows [expr { max($bank_height, $tracker_height) + 2 * $::env(DIE_MARGIN_Y) }]]

set bank_x(0) [expr { $west_strip + $channel }]
set bank_x(1) [expr { $bank_x(0) + $bank_width + $channel }]
set hub_x [expr { $bank_x(1) + $bank_width }]
set bank_x(2) [expr { $hub_x + $hub }]
set bank_x(3) [expr { $bank_x(2) + $bank_width + $channel }]
set tracker_x [expr { $bank_x(3) + $bank_width + $channel }]
set width [expr { $tracker_x + $tracker_width + $channel + $east_strip }]
make_outline $width $height
utl::info FLW 26 "top outline [expr { $width + 0.864 }] x [expr { $height + 1.08 }] um"

# partitions, the two east of the hub mirrored so that their hub edge faces the sensor too
set x0 0.432
set y0 0.54
set bank_y [expr { $y0 + [snap_to_rows [expr { ($height - $bank_height) / 2 }]] }]
foreach index {0 1 2 3} {
  set orient [expr { $index < 2 ? "R0" : "MY" }]
  place_macro -macro_name [[lindex $banks $index] getName] \
    -location [list [snap_down [expr { $x0 + $bank_x($index) }] 0.048] $bank_y] -orientation $orient
}
place_macro -macro_name [$tracker getName] -orientation R0 -location \
  [list [snap_down [expr { $x0 + $tracker_x }] 0.048] \
     [expr { $y0 + [snap_to_rows [expr { ($height - $tracker_height) / 2 }]] }]]

# sensor on the die's centre
set die [[ord::get_db_block] getDieArea]
set centre_x [expr { [ord::dbu_to_microns [$die xMax]] / 2 }]
set centre_y [expr { [ord::dbu_to_microns [$die yMax]] / 2 }]
set sensor_x [snap_down [expr { $centre_x - $sensor_width / 2 }] 0.048]
set sensor_y [snap_to_rows [expr { $centre_y - $sensor_height / 2 - $y0 }]]
set sensor_y [expr { $sensor_y + $y0 }]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0

# rows around the partitions, then the sensor's keep-out: no cells and no M1 to M4 routing
cut_rows -halo_width_x $halo -halo_width_y $halo
set box [$sensor getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin [expr { round($keepout * $dbu) }]
set keep_box [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
  [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
# rows split around the keep-out, which is wider than the partitions' halo
set block [ord::get_db_block]
lassign $keep_box x1 y1 x2 y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2 } {
    continue
  }
  set step [$row getSpacing]
  set west_sites [expr { ($x1 - [$box xMin]) / $step }]
  set east_x [expr { [$box xMin] + (($x2 - [$box xMin] + $step - 1) / $step) * $step }]
  set east_sites [expr { ([$box xMax] - $east_x) / $step }]
  set row_args [list [$row getSite] [$box yMin] [$row getOrient] HORIZONTAL]
  set name [$row getName]
  set west_x [$box xMin]
  odb::dbRow_destroy $row
  lassign $row_args site y orient direction
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $west_x $y $orient $direction $west_sites $step
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient $direction $east_sites $step
  }
}
odb::dbBlockage_create [ord::get_db_block] {*}$keep_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] {*}$keep_box
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins
# home agent on the west edge, memory channel on the east edge, the register port on the north
# edge above the west strip and the droop alarm above the hub. Clocks, resets and test controls
# leave the south edge below the hub, and each partition's scan ports stand below it.
set die_width [expr { $width + 0.864 }]
set die_height [expr { $height + 1.08 }]
pin_group "left:0-$die_height" {ha_req_valid ha_req_ready ha_req_data}
pin_group "left:0-$die_height" {ha_rsp_valid ha_rsp_ready ha_rsp_data}
pin_group "right:0-$die_height" {mc_cmd_valid mc_cmd_data mc_cmd_credit}
pin_group "right:0-$die_height" {mc_rsp_valid mc_rsp_data}
pin_group "top:0-[expr { $x0 + $west_strip }]" {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
pin_group "top:$sensor_x-[expr { $sensor_x + $sensor_width }]" {droop_alarm}
pin_group "bottom:[expr { $x0 + $hub_x }]-[expr { $x0 + $hub_x + $hub }]" \
  {clk rst_n sens_ref_clk sens_rst_n test_mode scan_en}

proc chain_ports { first count } {
  set names {}
  for { set index $first } { $index < $first + $count } { incr index } {
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  return $names
}
set bank_chains [package_constant BANK_SCAN_CHAINS]
set tracker_chains [package_constant TRACKER_SCAN_CHAINS]
set top_chains [expr { [package_constant TOP_CLK_SCAN_CHAINS] + [package_constant TOP_REF_SCAN_CHAINS] }]
foreach index {0 1 2 3} {
  set left [expr { $x0 + $bank_x($index) }]
  pin_group "bottom:$left-[expr { $left + $bank_width }]" [chain_ports [expr { $index * $bank_chains }] $bank_chains]
}
set tracker_left [expr { $x0 + $tracker_x }]
pin_group "bottom:$tracker_left-[expr { $tracker_left + $tracker_width }]" \
  [chain_ports [expr { 4 * $bank_chains }] $tracker_chains]
pin_group "bottom:0-[expr { $x0 + $west_strip }]" [chain_ports [expr { 4 * $bank_chains + $tracker_chains }] $top_chains]
check_pin_groups
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

repair_tie_fanout -separation 1 [tie_pin TIELO]
repair_tie_fanout -separation 1 [tie_pin TIEHI]

check_macros
report_floorplan $cell_area
write_db $::env(BUILD)/2_floorplan.odb
