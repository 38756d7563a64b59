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
      } elseif { [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL" } {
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
