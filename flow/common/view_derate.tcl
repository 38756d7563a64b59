# setup and hold checks of a timing view, shifted by what the session's timing derates cost each
# input's worst slack

# each pin's text in the view, from its "pin(" to the next
proc view_pin_groups { text } {
  set groups {}
  set pos 0
  while { [regexp -indices -start $pos {pin\("([^"]+)"\) \{} $text found name_range] } {
    set start [lindex $found 0]
    set next [string first {pin("} $text [expr { [lindex $found 1] + 1 }]]
    if { $next < 0 } {
      set next [string length $text]
    }
    lappend groups [string range $text {*}$name_range] $start [expr { $next - 1 }]
    set pos $next
  }
  return $groups
}

# pins of the view whose setup or hold checks relate to a clock pin, each with its related pins
proc view_check_pins { text } {
  set pins {}
  foreach { name start end } [view_pin_groups $text] {
    set body [string range $text $start $end]
    foreach { whole related } [regexp -all -inline \
                                 {related_pin : "([^"]+)";\s*timing_type : (?:setup|hold)_rising;} $body] {
      if { ![dict exists $pins $name] || $related ni [dict get $pins $name] } {
        dict lappend pins $name $related
      }
    }
  }
  return $pins
}

# the clock whose source is this pin of the view
proc view_related_clock { name related } {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] eq $related } {
        lappend clocks $clock
      }
    }
  }
  if { [llength $clocks] != 1 } {
    utl::error FLW 108 "$related, related pin of $name, carries [llength $clocks] clocks."
  }
  return [lindex $clocks 0]
}

# an input delay of 0 at each clock that the input's checks relate to. the first replaces the
# SDC's delay, and the others are added. an SDC delay with a reference pin can only be replaced
# at its own clock, which the sign-off SDC procedures enforce with an error, so each clock is
# tried first in turn.
proc set_inputs_at_clocks { name clocks } {
  set port [get_ports $name]
  set first ""
  foreach clock $clocks {
    if { ![catch { set_input_delay 0 -clock $clock $port } message] } {
      set first $clock
      break
    }
    if { ![string match "*already has an input delay with a reference pin*" $message] } {
      error $message
    }
  }
  if { $first eq "" } {
    utl::error FLW 119 "no clock of $name can replace its input delay."
  }
  foreach clock $clocks {
    if { $clock ne $first } {
      set_input_delay 0 -clock $clock -add $port
    }
  }
}

# every constraint value of each timing group of this type in one pin's text takes delta
proc shift_checks { group type delta } {
  set result ""
  set pos 0
  while { [regexp -indices -start $pos "timing_type : $type;" $group found] } {
    set start [lindex $found 1]
    set end [string first "timing()" $group $start]
    if { $end < 0 } {
      set end [string length $group]
    }
    append result [string range $group $pos $start]
    set body [string range $group [expr { $start + 1 }] [expr { $end - 1 }]]
    set cursor 0
    while { [regexp -indices -start $cursor {"([-0-9., ]+)"} $body quoted inner] } {
      lassign $inner first last
      append result [string range $body $cursor [expr { $first - 1 }]]
      set values [lmap value [split [string range $body $first $last] ,] {
        format %.5f [expr { [string trim $value] + $delta }]
      }]
      append result [join $values ,]
      set cursor [expr { $last + 1 }]
    }
    append result [string range $body $cursor end]
    set pos $end
  }
  append result [string range $group $pos end]
  return $result
}

# worst setup and hold slack of each input, with it at the edge of its related clocks
proc input_slacks { pins } {
  set slacks {}
  foreach name [dict keys $pins] {
    set port [get_ports $name]
    set max [get_property $port slack_max]
    set min [get_property $port slack_min]
    if { ![string is double -strict $max] || ![string is double -strict $min] } {
      utl::error FLW 106 "no slack at input $name."
    }
    dict set slacks $name [list $max $min]
  }
  return $slacks
}

# what the derates cost one slack. an infinite slack, as at an input whose hold paths are all
# false, costs nothing, but only if it stays infinite without the derates.
proc derate_cost { name check plain derated } {
  set plain_infinite [expr { abs($plain) == Inf }]
  set derated_infinite [expr { abs($derated) == Inf }]
  if { $plain_infinite && $derated_infinite } {
    return 0.0
  }
  if { $plain_infinite || $derated_infinite } {
    utl::error FLW 120 "$check slack at input $name is $plain without the derates and $derated with them."
  }
  return [expr { max(0.0, $plain - $derated) }]
}

proc derate_view_checks { text } {
  set pins [view_check_pins $text]
  if { [dict size $pins] == 0 } {
    utl::error FLW 107 "the view has no setup or hold check."
  }
  dict for { name related } $pins {
    set_inputs_at_clocks $name [lmap pin $related { view_related_clock $name $pin }]
  }
  set derated [input_slacks $pins]
  unset_timing_derate
  set plain [input_slacks $pins]

  set worst_setup 0.0
  set worst_hold 0.0
  set shifted ""
  set pos 0
  foreach { name start end } [view_pin_groups $text] {
    set group [string range $text $start $end]
    if { [dict exists $pins $name] } {
      lassign [dict get $plain $name] plain_max plain_min
      lassign [dict get $derated $name] derated_max derated_min
      set setup [derate_cost $name setup $plain_max $derated_max]
      set hold [derate_cost $name hold $plain_min $derated_min]
      set group [shift_checks $group setup_rising $setup]
      set group [shift_checks $group hold_rising $hold]
      set worst_setup [expr { max($worst_setup, $setup) }]
      set worst_hold [expr { max($worst_hold, $hold) }]
    }
    append shifted [string range $text $pos [expr { $start - 1 }]] $group
    set pos [expr { $end + 1 }]
  }
  append shifted [string range $text $pos end]
  utl::info FLW 109 "[dict size $pins] inputs' checks shifted by the derates, setup up to\
    [format %.1f $worst_setup] ps, hold up to [format %.1f $worst_hold] ps."
  return $shifted
}

# every value of each table of this kind (cell_rise, cell_fall) in one pin's text takes delta
proc shift_arc_tables { group kind delta } {
  set result ""
  set pos 0
  set pattern [string map [list KIND $kind] {KIND\([^)]*\) \{[^\}]*values\("([-0-9., ]+)"\)}]
  while { [regexp -indices -start $pos $pattern $group found inner] } {
    lassign $inner first last
    append result [string range $group $pos [expr { $first - 1 }]]
    append result [join [lmap value [split [string range $group $first $last] ,] {
      format %.5f [expr { [string trim $value] + $delta }]
    }] ,]
    set pos [expr { $last + 1 }]
  }
  append result [string range $group $pos end]
  return $result
}

# a view has one clock-to-output delay for setup and hold, the latest. for the fast view, which
# the top times hold with, each output's delays take the gap between its earliest and latest
# arrival in this session, so that hold at the top starts from the earliest; setup at the fast
# corner is then read early by that gap.
proc earliest_output_arcs { text } {
  set count 0
  set widest 0.0
  set shifted ""
  set pos 0
  foreach { name start end } [view_pin_groups $text] {
    set group [string range $text $start $end]
    if { [string first "timing_type : rising_edge;" $group] >= 0 } {
      set pin [sta::get_port_pin [get_ports $name]]
      foreach edge { rise fall } {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if { ![string is double -strict $late] || ![string is double -strict $early] } {
          utl::error FLW 115 "no arrival at output $name."
        }
        set gap [expr { $late - $early }]
        if { $gap < 0 } {
          utl::error FLW 116 "output $name arrives earliest after its latest ($edge)."
        }
        set group [shift_arc_tables $group cell_$edge [expr { -$gap }]]
        set widest [expr { max($widest, $gap) }]
      }
      incr count
    }
    append shifted [string range $text $pos [expr { $start - 1 }]] $group
    set pos [expr { $end + 1 }]
  }
  append shifted [string range $text $pos end]
  if { $count == 0 } {
    utl::error FLW 117 "the view has no clocked output."
  }
  utl::info FLW 118 "$count outputs' clock-to-output delays moved to their earliest arrival, by up\
    to [format %.1f $widest] ps."
  return $shifted
}
