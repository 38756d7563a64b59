# a partition's port registers: the registers that its functional inputs reach and those that
# drive its outputs, through any logic. clocks, resets and scan ports are left out.
proc partition_port_registers { } {
  set excluded {clk rst_n scan_en test_mode scan_in* scan_out*}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [lsearch -glob $excluded [regsub {\[.*} [get_full_name $port] {}]] < 0 } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { [lsearch -glob $excluded [regsub {\[.*} [get_full_name $port] {}]] < 0 } {
      lappend outputs $port
    }
  }
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    if { ![string match fake* [get_property $cell ref_name]] } {
      dict set registers [get_full_name $cell] 1
    }
  }
  set found {}
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    if { [dict exists $registers [get_full_name $cell]] } {
      dict set found [get_full_name $cell] 1
    }
  }
  return [dict keys $found]
}
