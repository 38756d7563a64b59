proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# slack by corner, area, utilization and threshold mix, then the worst paths in full
proc report_metrics_summary { stage } {
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set cells 0
  set slvt 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
  set area [expr { $area / pow([$block getDbUnitsPerMicron], 2) }]

  set summary [open $::env(BUILD)/reports/${stage}_summary.txt w]
  puts $summary "setup_wns_slow_ps [ps [sta::worst_slack_scene $slow max]]"
  puts $summary "setup_tns_slow_ps [ps [sta::total_negative_slack_scene_cmd $slow max]]"
  puts $summary "setup_wns_fast_ps [ps [sta::worst_slack_scene $fast max]]"
  puts $summary "hold_wns_fast_ps [ps [sta::worst_slack_scene $fast min]]"
  puts $summary "hold_tns_fast_ps [ps [sta::total_negative_slack_scene_cmd $fast min]]"
  puts $summary "hold_wns_slow_ps [ps [sta::worst_slack_scene $slow min]]"

  # the functional mode of sign-off holds the test controls at 0
  set controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $controls
  puts $summary "func_setup_wns_slow_ps [ps [sta::worst_slack_scene $slow max]]"
  puts $summary "func_setup_tns_slow_ps [ps [sta::total_negative_slack_scene_cmd $slow max]]"
  puts $summary "func_hold_wns_fast_ps [ps [sta::worst_slack_scene $fast min]]"
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -format full_clock_expanded > $::env(BUILD)/reports/${stage}_func_paths.txt
  unset_case_analysis $controls

  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "utilization_pct %.2f" [expr { 100.0 * $area / [row_area] }]]
  puts $summary [format "slvt_pct %.2f" [expr { 100.0 * $slvt / $cells }]]
  close $summary
  puts [exec cat $::env(BUILD)/reports/${stage}_summary.txt]

  set paths $::env(BUILD)/reports/${stage}_paths.txt
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -format full_clock_expanded > $paths
  report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}
