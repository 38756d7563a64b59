# repeaters on the top's nets to the partitions are planned before any repair, because such a
# net can only be buffered in the channels between the partitions and repair leaves the long
# ones unbuffered. a net gets a repeater in a channel whenever the wire to the next channel
# would run further than REPEATER_SPACING, its climb from the driver's row counted, and each
# sink hangs on the last repeater before it.
rename repair_design repair_design_common
proc repair_design { args } {
  if { [info exists ::repeaters_planned] } {
    return [repair_design_common {*}$args]
  }
  set ::repeaters_planned 1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr { round($::env(REPEATER_SPACING) * $dbu) }]
  set core [$block getCoreArea]

  # channels: the columns free of partitions, with the strips at both ends
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {rdc_bank rdc_tracker} } {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box xMax]]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set channels {}
  set left [$core xMin]
  foreach span $partitions {
    lappend channels [expr { ($left + [lindex $span 0]) / 2 }]
    set left [lindex $span 1]
  }
  lappend channels [expr { ($left + [$core xMax]) / 2 }]
  set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]

  # the scan enable and the test mode fan out to thousands of flops, and repair buffers them as
  # trees
  set most_sinks 8
  set plans {}
  set columns {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
      continue
    }
    set driver ""
    set sinks {}
    set crossing 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set crossing 1
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      if { [$iterm isOutputSignal] } {
        set driver [list $iterm $x $y]
      } elseif { [$iterm isInputSignal] } {
        lappend sinks [list $iterm $x $y]
      }
    }
    if { !$crossing || $driver eq "" || [llength $sinks] == 0 || [llength $sinks] > $most_sinks } {
      continue
    }
    lassign $driver - driver_x driver_y
    set sta_net [get_nets [$net getName]]
    set sta_pins {}
    foreach pin [get_pins -of_objects $sta_net] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }

    # each side of the driver on its own, from the far end back
    foreach direction {1 -1} {
      set side {}
      foreach sink $sinks {
        if { ([lindex $sink 1] - $driver_x) * $direction > 0 } {
          lappend side $sink
        }
      }
      if { [llength $side] == 0 } {
        continue
      }
      set side [lsort -integer -index 1 [expr { $direction > 0 ? "-increasing" : "-decreasing" }] $side]
      set far [lindex $side end 1]
      # the wire also climbs from the driver's row to the sinks' mean row, once
      set climb [expr { abs([tcl::mathop::+ {*}[lmap sink $side { lindex $sink 2 }]] / [llength $side] - $driver_y) }]
      set ahead {}
      foreach channel [lsort -integer [expr { $direction > 0 ? "-increasing" : "-decreasing" }] $channels] {
        if { ($channel - $driver_x) * $direction > 0 && ($far - $channel) * $direction > 0 } {
          lappend ahead $channel
        }
      }
      set repeaters {}
      set position $driver_x
      foreach channel $ahead next [concat [lrange $ahead 1 end] [list $far]] {
        if { abs($next - $position) + $climb > $spacing } {
          lappend repeaters $channel
          set position $channel
          set climb 0
        }
      }
      if { [llength $repeaters] == 0 } {
        continue
      }

      # the repeater nearest the far end first, so that each one's input joins the sinks of
      # the one before it
      set taken {}
      set chain {}
      foreach repeater [lreverse $repeaters] {
        set loads {}
        set ys {}
        foreach sink $side {
          lassign $sink iterm x y
          if { ($x - $repeater) * $direction > 0 } {
            lappend ys $y
            if { [lsearch -exact $taken $iterm] < 0 } {
              lappend loads [dict get $sta_pins $iterm]
              lappend taken $iterm
            }
          }
        }
        set y [expr { round([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
        # off the sensor's keep-out, in the hub's own column
        foreach box $blockages {
          if { $repeater > [$box xMin] && $repeater < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
            set y [expr { $y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $dbu : [$box yMax] + $dbu }]
          }
        }
        dict lappend columns $repeater [list [llength $plans] [llength $chain] $y]
        lappend chain [list $repeater $y $loads]
      }
      lappend plans [list $sta_net $chain]
    }
  }

  # a bus crosses a channel as a stack of repeaters, which are spread along the channel from
  # their middle, REPEATER_PITCH apart, so that their pins stay reachable from above
  set pitch [expr { round($::env(REPEATER_PITCH) * $dbu) }]
  dict for {channel members} $columns {
    set members [lsort -integer -index 2 $members]
    set middle [expr { [llength $members] / 2 }]
    for { set i [expr { $middle + 1 }] } { $i < [llength $members] } { incr i } {
      set y [expr { max([lindex $members $i 2], [lindex $members $i-1 2] + $pitch) }]
      lset members $i 2 $y
    }
    for { set i [expr { $middle - 1 }] } { $i >= 0 } { incr i -1 } {
      set y [expr { min([lindex $members $i 2], [lindex $members $i+1 2] - $pitch) }]
      lset members $i 2 $y
    }
    foreach member $members {
      lassign $member plan index y
      lset plans $plan 1 $index 1 [expr { min(max($y, [$core yMin]), [$core yMax]) }]
    }
  }

  set count 0
  foreach plan $plans {
    lassign $plan sta_net chain
    set downstream {}
    foreach repeater $chain {
      lassign $repeater x y loads
      set name repeater_$count
      insert_buffer -buffer_cell $::env(REPEATER_BUFFER) -net $sta_net \
        -load_pins [concat $loads $downstream] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      set downstream [list [get_pins $name/A]]
      incr count
    }
  }
  utl::info FLW 111 "$count repeaters on [llength $plans] sides of the top's nets to the partitions."
  repair_design_common {*}$args
}
source $::env(FLOW_DIR)/common/place.tcl
