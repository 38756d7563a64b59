# the sdc picks the register nearest the mean clock arrival for the port budgets when it is read,
# so it is read again on the routing estimate ahead of every repair. the estimate reads long
# nets faster than their extracted wires, hence the margins.
# registers of the tree builder's tree whose clock the routing estimate puts far from the mean
# move to a nearby leaf of the same root that arrives near it. the builder's estimate runs every
# wire straight, while global routing takes some around a partition on the lower layers.
proc rehang_clock_outliers { } {
  set block [ord::get_db_block]
  set tolerance $::env(CLOCK_OUTLIER_TOLERANCE)
  set reach [expr { $::env(CLOCK_OUTLIER_REACH) * [$block getDbUnitsPerMicron] }]

  # leaves of the builder's tree and the sinks under each
  set leaves {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if { [regexp {^u_(bank\d|tracker|sensor)/} [get_full_name $pin]] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match clknet_leaf_* [$net getName]] } {
      continue
    }
    dict lappend leaves [$net getName] [list $iterm [get_property $pin arrival_max_rise]]
  }
  set arrivals [concat {*}[lmap {name sinks} $leaves { lmap sink $sinks { lindex $sink 1 } }]]
  if { [llength $arrivals] == 0 } {
    utl::error FLW 112 "no register under the tree builder's leaves."
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  # root of each leaf: the net above its chain of buffers
  set data {}
  dict for {name sinks} $leaves {
    set net [$block findNet $name]
    set root $net
    for { set depth 0 } { $depth < 64 } { incr depth } {
      set driver ""
      foreach iterm [$root getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set root [[$driver findITerm A] getNet]
    }
    set leaf_mean [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks] }]
    dict set data $name [list $leaf_mean [net_driver_location $net] $root 0]
  }

  set moved 0
  set left 0
  dict for {name sinks} $leaves {
    lassign [dict get $data $name] leaf_mean location root
    foreach sink $sinks {
      lassign $sink iterm arrival
      if { abs($arrival - $mean) <= $tolerance } {
        continue
      }
      lassign [[$iterm getInst] getOrigin] x y
      set best ""
      foreach {other values} $data {
        lassign $values other_mean other_location other_root added
        if { $other eq $name || $other_root ne $root || $added >= 4 } {
          continue
        }
        if { abs($other_mean - $mean) > $tolerance / 2.0 } {
          continue
        }
        lassign $other_location other_x other_y
        set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
        if { $distance <= $reach && ($best eq "" || $distance < $best_distance) } {
          set best $other
          set best_distance $distance
        }
      }
      if { $best eq "" } {
        incr left
        continue
      }
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict set data $best [lreplace [dict get $data $best] 3 3 [expr { [lindex [dict get $data $best] 3] + 1 }]]
      incr moved
    }
  }
  utl::info FLW 113 "clock mean [format %.1f $mean] ps at SS on the routing estimate: $moved registers moved to leaves near it, $left outside [format %.0f $tolerance] ps with no such leaf in reach."
}

# the clock tree's cells and the registers stay where they are through the repairs. legalizing
# the repairs' buffers moved 313 of the 545 clock drivers by up to 2 um, and the incremental
# route then took some clock nets around a partition (a leaf read 351 ps of wire).
proc hold_clock_cells { } {
  set held 0
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus FIRM
        incr held
      }
    }
  }
  utl::info FLW 114 "$held registers and clock-tree cells held in place."
}

# the outliers move after the first repair. an estimate watches the database, and an edit
# made after it stops the next repair (EST-0104) until a repair has run to its end.
rename repair_design repair_design_common
proc repair_design { args } {
  read_constraints $::env(SDC_FILE)
  estimate_parasitics -global_routing
  # margins in percent of the limits
  repair_design_common -slew_margin 20 -cap_margin 10 {*}$args
  if { ![info exists ::clock_outliers_moved] } {
    set ::clock_outliers_moved 1
    global_route -start_incremental
    rehang_clock_outliers
    global_route -end_incremental
    estimate_parasitics -global_routing
    hold_clock_cells
  }
}
# over the partitions only M6 and M7 are free, and the buses to and from the port registers
# cross there in wide bands, so those layers keep more of their tracks
rename global_route global_route_common
proc global_route { args } {
  if { ![info exists ::crossing_adjusted] } {
    set ::crossing_adjusted 1
    set_global_routing_layer_adjustment M6-M7 $::env(CROSSING_ROUTING_ADJUSTMENT)
  }
  global_route_common {*}$args
}
source $::env(FLOW_DIR)/common/global_route.tcl
