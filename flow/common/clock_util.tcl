# nets of a clock tree below one root, through its buffers only
proc tree_nets { root } {
  set nets [list $root]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# the net some levels above the leaf of the tree below root whose driver is nearest the pin
proc hang_on_tree { iterm root levels } {
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance -1
  foreach net [tree_nets $root] {
    set leaf 0
    foreach sink [$net getITerms] {
      if { [$sink isInputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]] } {
        set leaf 1
      }
    }
    set location [net_driver_location $net]
    if { !$leaf || $location eq "" } {
      continue
    }
    set distance [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  for { set level 0 } { $level < $levels && $best ne $root } { incr level } {
    set best [buffer_input_net $best]
  }
  $iterm connect $best
  utl::info FLW 50 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]."
}

proc buffer_input_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

# a buffer at (x, y) from the net source to the pins loads, returning its output net
proc insert_buffer_at { name master source loads x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# entry buffer
# the clock port drives one buffer beside its pin, and that buffer every load that the port drove.
# a view's clock pin is then one buffer input on a short stub, which an ideal port and the top's
# driver time alike. the buffer is dont_touch, so that no later repair resizes or removes it. its
# supply pins are connected first, because global_connect skips a dont_touch instance.
proc insert_clock_entry { } {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk]
  set port_net [$clock_port getNet]
  set loads [$port_net getITerms]
  set master [[ord::get_db] findMaster $::env(CTS_ENTRY_BUFFER)]

  # the core point nearest the pin, from which detailed placement takes the nearest free site
  set core [$block getCoreArea]
  set pin [$clock_port getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  set entry_net [insert_buffer_at clock_entry $master $port_net $loads $x $y]
  set entry [$block findInst clock_entry]
  global_connect
  $entry setDoNotTouch 1
  utl::info FLW 51 "clock entry buffer $::env(CTS_ENTRY_BUFFER) for [llength $loads] loads of clk."

  # the entry net takes the tree's rule for the port's net (double spacing), which keeps its
  # coupling low
  set rule [$port_net getNonDefaultRule]
  if { $rule ne "NULL" } {
    $entry_net setNonDefaultRule $rule
  }

  # far loads
  # a load farther than CTS_ENTRY_REACH would slow the edge at every load of the entry net. a tree
  # buffer there moves halfway toward the entry buffer, because a trunk buffer in front of it would
  # make the clock gates below it late against the registers that the tree builder balanced them
  # with. any other far load takes a trunk buffer halfway.
  set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set reach [expr { $::env(CTS_ENTRY_REACH) * [$block getDbUnitsPerMicron] }]
  set count 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
    if { $distance <= $reach } {
      continue
    }
    set inst [$load getInst]
    set half_x [expr { round(($x + $load_x) / 2.0) }]
    set half_y [expr { round(($y + $load_y) / 2.0) }]
    if { [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      $inst setLocation $half_x $half_y
      $inst setPlacementStatus PLACED
      utl::info FLW 53 "[$inst getName]: moved halfway from [format %.1f [expr { $distance / 1000.0 }]] um to the entry buffer."
    } else {
      set trunk_net [insert_buffer_at clock_entry_trunk_$count $trunk_master $entry_net [list $load] $half_x $half_y]
      if { $rule ne "NULL" } {
        $trunk_net setNonDefaultRule $rule
      }
      utl::info FLW 53 "[$inst getName]: trunk buffer halfway from [format %.1f [expr { $distance / 1000.0 }]] um to the entry buffer."
      incr count
    }
  }
  return $entry
}

# latency and skew of every clock at both corners
proc report_clock_tree_summary { file } {
  report_clock_skew -scenes slow -digits 1 > $file
  report_clock_latency -scenes slow -digits 1 >> $file
  report_clock_skew -scenes fast -digits 1 >> $file
  report_clock_latency -scenes fast -digits 1 >> $file
}
