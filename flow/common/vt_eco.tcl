set ::clock_tree_built 1
set stage_input $::env(BUILD)/$::env(VT_SOURCE).odb
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_util.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/$::env(VT_SOURCE).spef
}
report_metrics_summary $::env(VT_TARGET)_before

# flavours from slow to fast. they share footprint and pin shapes, so a swap needs no routing.
set flavours {R L SL}
# slack a repaired path is given, ps
set margin $::env(VT_ECO_MARGIN)

proc flavour_master { inst step } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour] } {
    return ""
  }
  set index [expr { [lsearch -exact $::flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
  if { $master eq "NULL" } {
    return ""
  }
  return $master
}

proc worst { side } {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# endpoint pin and instances along each path, without the endpoint's register. a path's own
# object lapses at the first change, so these are read first.
proc path_records { side } {
  set records {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 20 -slack_max $::margin \
                  -sort_by_slack] {
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { [lsearch -exact $insts $inst] < 0 } {
        lappend insts $inst
      }
    }
    lappend records [list [get_full_name [get_property $path endpoint]] [lrange $insts 0 end-1]]
  }
  return $records
}

# one swap on a path, kept only if it mends the endpoint's slack and leaves the other check's
# worst slack no worse than it was or than zero
proc swap_on_path { record step side other } {
  lassign $record endpoint insts
  set floor [expr { min(0.0, [worst $other]) }]
  set name [string map {[ \\[ ] \\]} $endpoint]
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    # a macro's bus pin, such as a partition's input
    set pin [get_pins -quiet $endpoint]
  }
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $endpoint]
  }
  if { [llength $pin] != 1 } {
    utl::error FLW 82 "no single pin or port $endpoint."
  }
  set property [expr { $side eq "min" ? "slack_min" : "slack_max" }]
  foreach inst $insts {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set master [flavour_master $inst $step]
    if { $master eq "" } {
      continue
    }
    set before [get_property $pin $property]
    set old [$inst getMaster]
    $inst swapMaster $master
    if { [get_property $pin $property] <= $before || [worst $other] < $floor } {
      $inst swapMaster $old
      continue
    }
    utl::info FLW 80 "[$inst getName]: [$old getName] to [$master getName]."
    return 1
  }
  return 0
}

proc repair { step side other } {
  set swaps 0
  for { set round 0 } { $round < 50 } { incr round } {
    set done 0
    foreach record [path_records $side] {
      incr done [swap_on_path $record $step $side $other]
    }
    incr swaps $done
    if { $done == 0 } {
      break
    }
  }
  return $swaps
}

# hold with the test controls free, which covers both modes, then setup in the functional mode,
# whose faster cells can cost the shift paths hold, then hold again
set swaps [repair -1 min max]
set_case_analysis 0 [get_ports {scan_en test_mode}]
incr swaps [repair 1 max min]
unset_case_analysis [get_ports {scan_en test_mode}]
incr swaps [repair -1 min max]

# slew, where a level sets VT_ECO_SLEW
# a driver takes the next faster flavour only if hold's worst slack does not fall and setup's
# stays no worse than it was or than zero
proc slew_violators { } {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach { line name } [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    lappend pins $name
  }
  return [lsort -unique $pins]
}

proc repair_slew { } {
  set swaps 0
  for { set round 0 } { $round < 5 } { incr round } {
    set done 0
    foreach name [slew_violators] {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if { [llength $drivers] != 1 } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
      set master [flavour_master $inst 1]
      if { $master eq "" } {
        continue
      }
      set setup [worst max]
      set hold [worst min]
      set old [$inst getMaster]
      $inst swapMaster $master
      if { [worst max] < min(0.0, $setup) || [worst min] < $hold - 0.01 } {
        $inst swapMaster $old
        continue
      }
      utl::info FLW 83 "[$inst getName] for the slew at $name: [$old getName] to [$master getName]."
      incr done
    }
    incr swaps $done
    if { $done == 0 } {
      break
    }
  }
  return $swaps
}

if { [info exists ::env(VT_ECO_SLEW)] && $::env(VT_ECO_SLEW) } {
  incr swaps [repair_slew]
}
utl::info FLW 81 "$swaps threshold swaps."

report_metrics_summary $::env(VT_TARGET)
write_db $::env(BUILD)/$::env(VT_TARGET).odb
