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

# latency and skew of every clock at both corners
proc report_clock_tree_summary { file } {
  report_clock_skew -scenes slow -digits 1 > $file
  report_clock_latency -scenes slow -digits 1 >> $file
  report_clock_skew -scenes fast -digits 1 >> $file
  report_clock_latency -scenes fast -digits 1 >> $file
}
