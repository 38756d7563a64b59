# the top's port registers on clk, each with the ports that it serves
# as in sign-off, the resets' first synchronizer stages and the ends of the top's scan chains
# count too. a functional port must reach its registers through buffers and inverters only,
# while unread inputs, tied outputs, reset bypasses and scan ports to a partition are passed
# over. path_name, if given, collects the buffers and inverters of each port.
proc port_register_ports { {path_name ""} } {
  if { $path_name ne "" } {
    upvar $path_name path
    set path {}
  }
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set clocked {}
  foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  # ha_rsp_ready drives the response pin register's load enable straight from its pin, so it has
  # no register of its own, and its logic is the enable's
  set enable_ports {ha_rsp_ready}
  set found {}
  foreach port [get_ports {ha_* mc_* reg_* rst_n sens_rst_n scan_in* scan_out*}] {
    set name [get_full_name $port]
    set functional [expr { [regexp {^(ha|mc|reg)_} $name] && $name ni $enable_ports }]
    set direction [get_property $port direction]
    set nets [list [get_nets $name]]
    set logic {}
    for { set depth 0 } { $depth < 64 && [llength $nets] } { incr depth } {
      set next {}
      foreach net $nets {
        set filter [expr { $direction eq "input" ? "direction == input" : "direction == output" }]
        foreach pin [get_pins -quiet -of_objects $net -filter $filter] {
          set cell [get_cells -of_objects $pin]
          if { [get_property $cell ref_name] in {rdc_bank rdc_tracker} } {
            if { $functional } {
              lappend logic [get_full_name $cell]
            }
            continue
          }
          if { [dict exists $registers [get_full_name $cell]] } {
            if { [dict exists $clocked [get_full_name $cell]] } {
              dict lappend found [get_full_name $cell] $name
            }
            continue
          }
          set lib_cell [get_lib_cells -of_objects $cell]
          if { [llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 0 } {
            continue
          }
          if { ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter] } {
            if { $functional } {
              lappend logic [get_full_name $cell]
            }
            continue
          }
          if { $path_name ne "" } {
            dict lappend path $name [get_full_name $cell]
          }
          set other [expr { $direction eq "input" ? "direction == output" : "direction == input" }]
          foreach through [get_pins -of_objects $cell -filter $other] {
            lappend next [get_nets -of_objects $through]
          }
        }
      }
      set nets $next
    }
    if { [llength $logic] } {
      error "the port $name meets logic ([lindex $logic 0]) before a register"
    }
    # hold buffers can make an input's path long, and one past 64 cells is an error rather than
    # a register fewer
    if { [llength $nets] } {
      error "the port $name reaches no register within 64 buffers"
    }
  }
  foreach name [dict keys $found] {
    if { [regexp {^u_(bank\d|tracker|sensor)/} $name] } {
      error "port register $name lies inside a partition"
    }
  }
  return $found
}

# their clock pins
proc port_registers { } {
  set pins {}
  foreach name [dict keys [port_register_ports]] {
    set pin [get_pins -of_objects [get_cells $name] -filter "is_clock"]
    if { [llength $pin] != 1 } {
      error "port register $name has no single clock pin"
    }
    lappend pins $pin
  }
  return $pins
}

# midway between the early and late rising clock arrival at a pin, ps
proc clock_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if { ![string is double -strict $value] || [string match *INF $value] } {
      error "no clock arrival at [get_full_name $pin]"
    }
  }
  return [expr { ($early + $late) / 2 }]
}
