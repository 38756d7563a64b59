# an SDC name that matches nothing only warns in OpenSTA, so a stage stops on it here
proc read_constraints { sdc } {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $messages]
  if { $unmatched > 0 } {
    utl::error FLW 1 "$sdc: $unmatched constraint names match nothing."
  }
}

proc check_constraints { } {
  if { ![check_setup -verbose] } {
    utl::error FLW 2 "check_setup found unconstrained or unclocked paths."
  }
}

proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
      utl::error FLW 3 "macro $name is not fixed ([$inst getPlacementStatus])."
    }
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::error FLW 4 "macro $name lies outside the core."
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      utl::error FLW 5 "macro $name is off the manufacturing grid."
    }
    if { [lsearch {R0 MY MX R180} [$inst getOrient]] < 0 } {
      utl::error FLW 6 "macro $name is rotated ([$inst getOrient]); its pins would change direction."
    }
    foreach other $macros {
      set obox [$other getBBox]
      if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
           && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
        utl::error FLW 7 "macros $name and [$other getName] overlap."
      }
    }
    lappend macros $inst
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if { [$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax]
           && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax] } {
        utl::error FLW 8 "row [$row getName] runs under macro [$inst getName]."
      }
    }
  }
  return [llength $macros]
}

# before legalization only fixed instances (macros, taps) are judged
proc check_supplies { nets { floorplanning 0 } } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { $floorplanning && ![$inst isFixed] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ne "POWER" && $type ne "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        utl::error FLW 9 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      }
    }
  }
  foreach net $nets {
    set options [expr { $floorplanning ? "-floorplanning" : "" }]
    if { [catch { check_power_grid -net $net {*}$options } message] } {
      utl::error FLW 10 "supply $net is not connected: $message"
    }
  }
}
