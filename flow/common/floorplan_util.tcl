set pin_groups {}

proc package_constant { name } {
  set source [open $::env(PROJECT_ROOT)/rtl/rdc_pkg.sv]
  set text [read $source]
  close $source
  if { ![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value] } {
    utl::error FLW 30 "rdc_pkg.sv gives no number for $name."
  }
  return $value
}

proc standard_cell_area { } {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    }
  }
  return [expr { $area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2) }]
}

# macros of one master, in the order of their instance names
proc get_macros { master_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc snap_up { value step } {
  return [expr { round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0 }]
}

proc snap_down { value step } {
  return [expr { round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0 }]
}

proc snap_to_rows { value } {
  return [expr { round($value / 0.27) * 0.27 }]
}

# core widths are whole multiples of 0.432 um, eight placement sites and nine M5 tracks. the die
# adds two rows above and below and eight sites at each side, so the outer rails and their vias
# stay inside it.
proc make_outline { width height } {
  set width [snap_up $width 0.432]
  set die [list 0 0 [expr { $width + 0.864 }] [expr { $height + 1.08 }]]
  set core [list 0.432 0.54 [expr { $width + 0.432 }] [expr { $height + 0.54 }]]
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

proc row_area { } {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr { $area + double([$box dx]) * [$box dy] }]
  }
  return [expr { $area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2) }]
}

# pins of one interface, in bus order, kept together inside one region of an edge
proc pin_group { region patterns } {
  global pin_groups
  set names {}
  foreach pattern $patterns {
    set matched {}
    set exact [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $exact $name] || [string match "$pattern\\\[*" $name] } {
        lappend matched $name
      }
    }
    if { $matched eq {} } {
      utl::error FLW 21 "no port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set_io_pin_constraint -region $region -pin_names $names -group -order
  lappend pin_groups {*}$names
}

proc check_pin_groups { } {
  global pin_groups
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [lsearch [list POWER GROUND] [$bterm getSigType]] < 0
         && [lsearch -exact $pin_groups [$bterm getName]] < 0 } {
      utl::error FLW 22 "port [$bterm getName] has no edge."
    }
  }
}

proc tie_pin { kind } {
  set cell [lindex $::env(${kind}_CELL_AND_PORT) 0]
  set port [lindex $::env(${kind}_CELL_AND_PORT) 1]
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  return $lib/$cell/$port
}

proc report_floorplan { cell_area } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set free [row_area]
  set report [open $::env(BUILD)/reports/2_floorplan.txt w]
  puts $report [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "row_area_um2 %.1f" $free]
  puts $report [format "utilization_pct %.2f" [expr { 100.0 * $cell_area / $free }]]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      puts $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  close $report
  puts [exec cat $::env(BUILD)/reports/2_floorplan.txt]
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
