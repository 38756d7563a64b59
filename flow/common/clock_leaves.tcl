# clock leaf buffers far from their registers
# a buffer that drives only registers and stands more than reach um from their centre moves to
# that centre with its dummy loads, to be legalized afterwards. with a slew limit in ps, only a
# leaf whose slew at its registers exceeds it moves. the tree builder can leave a leaf beside
# its parent, across a partition from its registers.
proc move_far_leaves { reach { slew_limit "" } } {
  set block [ord::get_db_block]
  set reach [expr { round($reach * [$block getDbUnitsPerMicron]) }]
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL" } {
        # the tree builder's dummy load, which goes with its leaf
        lappend dummies $inst
      } elseif { [[$inst getMaster] isBlock] || [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] } {
        set driver ""
        break
      } else {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $xs] == 0 } {
      continue
    }
    set centre_x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set centre_y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $distance <= $reach } {
      continue
    }
    set slew 0
    if { $slew_limit ne "" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set slew [expr { max($slew, [get_property $pin slew_max_rise] * 1.0) }]
        }
      }
      if { $slew <= $slew_limit } {
        continue
      }
    }
    foreach inst [concat $driver $dummies] {
      $inst setPlacementStatus PLACED
      $inst setLocation $centre_x $centre_y
    }
    utl::info FLW 97 "[$driver getName] moves [expr { $distance / 1000.0 }] um to the centre of its\
      [llength $xs] sinks[expr { $slew_limit ne "" ? [format " (%.1f ps)" $slew] : "" }]."
    incr moved
  }
  return $moved
}

# registers far from their leaf buffer
# the tree builder can cluster a few registers with a group that stands far from them (a clock
# gate's registers spread over 60 um). registers further than reach um from their leaf buffer
# get a leaf of their own, a copy of that buffer at their centre, driven from the leaf's parent
# net so that it stands at the same level of the tree; registers within reach of one another
# share it. only the given nets are split, or every clock net. with series set, the new leaf
# hangs on the leaf's own net instead, one buffer deeper, so that a routed parent net keeps its
# load. returns the number of new leaves.
proc split_far_sinks { reach { nets {} } { series 0 } } {
  set block [ord::get_db_block]
  set reach [expr { round($reach * [$block getDbUnitsPerMicron]) }]
  if { [llength $nets] == 0 } {
    set nets [$block getNets]
  }
  set added 0
  foreach net $nets {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set far {}
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
        continue
      }
      set master [$inst getMaster]
      if { [$master isBlock] || [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] } {
        continue
      }
      incr sinks
      lappend far $iterm
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if { $parent eq "NULL" } {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far [lmap iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) <= $reach } {
        continue
      }
      set iterm
    }]
    if { [llength $far] == 0 } {
      continue
    }
    set groups {}
    while { [llength $far] > 0 } {
      lassign [[[lindex $far 0] getInst] getLocation] seed_x seed_y
      set group {}
      set rest {}
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        if { abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      lappend groups $group
      set far $rest
    }
    # with every register far, as when the leaf stands between groups, the group nearest to it
    # keeps it
    if { [tcl::mathop::+ {*}[lmap group $groups { llength $group }]] == $sinks } {
      set nearest ""
      foreach group $groups {
        lassign [[[lindex $group 0] getInst] getLocation] x y
        set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
          set kept $group
        }
      }
      set groups [lsearch -all -inline -exact -not $groups $kept]
    }
    foreach group $groups {
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set name [$driver getName]_split_$added
      set leaf [odb::dbInst_create $block [$driver getMaster] $name]
      $leaf setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $leaf setPlacementStatus PLACED
      if { $series } {
        [$leaf findITerm A] connect $net
      } else {
        [$leaf findITerm A] connect $parent
      }
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm Y] connect $leaf_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      utl::info FLW 102 "[llength $group] registers of [$net getName] further than\
        [expr { $reach / 1000.0 }] um from [$driver getName] get a leaf of their own, $name."
      incr added
    }
  }
  return $added
}
