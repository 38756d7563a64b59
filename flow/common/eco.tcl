set ::clock_tree_built 1
set stage_input $::env(BUILD)/$::env(ECO_SOURCE)
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_util.tcl

# the threshold swaps kept the routed wires, so the routed extraction still holds. a read
# without -corner annotates only one corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/$::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]

# read again, because the port budgets follow the mean clock arrival on the extracted wires
read_constraints $::env(SDC_FILE)
report_metrics_summary 8_1_eco_before

set block [ord::get_db_block]

# what a net's routing depends on
proc net_signature { net } {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getOrigin] \
      [$inst getOrient]
  }]
}
set signatures {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] \
    [$inst getPlacementStatus]]
}

global_route -start_incremental

# port-register clock balance
# a port register more than ECO_PORT_TOLERANCE ps from the mean arrival at SS moves to a nearby
# leaf of its own root, so under the same clock gate, that arrives near the mean. an early one
# with no such leaf takes delay buffers ahead of its clock pin.
if { [info exists ::env(ECO_PORT_BALANCE)] && $::env(ECO_PORT_BALANCE) } {
  if { $::env(LEVEL) eq "rdc_top" } {
    source $::env(PROJECT_ROOT)/scripts/port_registers.tcl
    set port_pins [port_registers]
  } else {
    source $::env(FLOW_DIR)/common/partition_ports.tcl
    set port_pins [get_pins -of_objects [get_cells [partition_port_registers]] -filter "is_clock"]
  }
  set tolerance $::env(ECO_PORT_TOLERANCE)
  set reach [expr { round($::env(ECO_PORT_REACH) * 1000) }]
  set ::delay_master [[ord::get_db] findMaster $::env(ECO_DELAY_BUFFER)]
  set mean [expr { [mean_clock_arrival clk slow] }]

  # arrival of clk at SS in ps, midway between early and late, or empty
  proc slow_clock_arrival { pin } {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $times clk slow] } {
      return ""
    }
    expr { [dict get $times clk slow] * 1e12 }
  }
  proc driver_inst { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getInst]
      }
    }
    return ""
  }
  # the net at the head of a net's chain of clock buffers
  proc tree_root { net } {
    for { set depth 0 } { $depth < 64 } { incr depth } {
      set driver [driver_inst $net]
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        return $net
      }
      set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 91 "no root above [$net getName]."
  }

  # leaves, with their mean arrival and worst slew at SS
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net eq "NULL" } {
      continue
    }
    set driver [driver_inst $net]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    dict lappend leaves [$net getName] $pin
  }
  set leaf_data {}
  dict for {name pins} $leaves {
    set net [$block findNet $name]
    set arrivals {}
    foreach pin $pins {
      set arrival [slow_clock_arrival $pin]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    }
    if { [llength $arrivals] == 0 } {
      continue
    }
    set slew 0
    foreach pin $pins {
      set slew [expr { max($slew, [get_property $pin slew_max_rise] * 1.0) }]
    }
    lassign [net_driver_location $net] x y
    dict set leaf_data $name [list [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] \
      $slew $x $y [tree_root $net] 0]
  }

  # moves and delay chains
  set moved 0
  set delayed 0
  set left {}
  foreach pin $port_pins {
    set arrival [slow_clock_arrival $pin]
    if { $arrival eq "" } {
      utl::error FLW 90 "no slow arrival of clk at the port register [get_full_name $pin]."
    }
    set offset [expr { $arrival - $mean }]
    if { abs($offset) <= $tolerance } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getOrigin] px py
    set current [$iterm getNet]
    set root [tree_root $current]
    set best ""
    set best_distance 0
    dict for {name data} $leaf_data {
      lassign $data leaf_arrival slew x y leaf_root added
      if { $name eq [$current getName] || $leaf_root ne $root || $added >= 4 } {
        continue
      }
      if { abs($leaf_arrival - $mean) > $tolerance / 2.0 || $slew > $::env(ECO_LEAF_SLEW) } {
        continue
      }
      set distance [expr { abs($x - $px) + abs($y - $py) }]
      if { $distance <= $reach && ($best eq "" || $distance < $best_distance) } {
        set best $name
        set best_distance $distance
      }
    }
    set name [get_full_name $pin]
    if { $best ne "" } {
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict set leaf_data $best [lreplace [dict get $leaf_data $best] 5 5 \
        [expr { [lindex [dict get $leaf_data $best] 5] + 1 }]]
      utl::info FLW 92 "$name at [format %+.1f $offset] ps moves from [$current getName] to $best\
        ([format %+.1f [expr { [lindex [dict get $leaf_data $best] 0] - $mean }]] ps, [expr { $best_distance / 1000.0 }] um)."
      incr moved
    } elseif { $offset < 0 } {
      set count [expr { max(1, int(round(-$offset / $::env(ECO_DELAY_STEP)))) }]
      set net $current
      for { set i 0 } { $i < $count } { incr i } {
        set buffer [odb::dbInst_create $block $::delay_master eco_port_delay_${delayed}_$i]
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block eco_port_delay_${delayed}_${i}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
      }
      $iterm disconnect
      $iterm connect $net
      utl::info FLW 93 "$name at [format %+.1f $offset] ps takes $count buffers ahead of its clock pin."
      incr delayed
    } else {
      lappend left "$name [format %+.1f $offset]"
    }
  }
  utl::info FLW 94 "port balance against the mean [format %.1f $mean] ps at SS: $moved registers moved,\
    $delayed delayed, [llength $left] late with no leaf near the mean: [join $left {, }]."
}

# clock leaf buffers far from their registers
# a leaf buffer more than ECO_LEAF_REACH um from the centre of its registers, whose slew at them
# exceeds ECO_LEAF_SLEW ps, moves there with its dummy loads, to be legalized with the repairs'
# cells. the tree builder can leave a leaf beside its parent across a partition from its
# registers, and the routed leaf then misses the slew limit.
source $::env(FLOW_DIR)/common/clock_leaves.tcl
if { $::env(ECO_LEAF_REACH) > 0 } {
  move_far_leaves $::env(ECO_LEAF_REACH) $::env(ECO_LEAF_SLEW)
}

# clock leaves whose registers spread
# registers of a slow leaf that stand on several sides of its buffer, where a move does not help,
# get a leaf of their own. the new leaf follows the old one in series, because new leaves on a
# routed parent net overload it.
if { $::env(ECO_SPLIT_REACH) > 0 } {
  set slow_leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set slew 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr { max($slew, [get_property $pin slew_max_rise] * 1.0) }]
      }
    }
    if { $slew > $::env(ECO_LEAF_SLEW) } {
      lappend slow_leaves $net
    }
  }
  set split [split_far_sinks $::env(ECO_SPLIT_REACH) $slow_leaves 1]
  utl::info FLW 119 "$split new leaves on [llength $slow_leaves] clock nets over $::env(ECO_LEAF_SLEW) ps."
}

# slew, capacitance and hold
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis [get_ports {scan_en test_mode}]

# a partition's view reads its clock-to-output later than its layout gives under the top's
# driver, because the view's clock port is an ideal source and its long wire counts at the Elmore
# delay, so hold repair can take the partitions' delays at a lower early derate
if { $::env(ECO_PARTITION_EARLY_DERATE) ne "" } {
  set partitions {}
  foreach master $::env(ECO_PARTITIONS) {
    set found [get_cells -quiet -filter "ref_name == $master" *]
    if { [llength $found] == 0 } {
      utl::error FLW 120 "no instance of partition $master."
    }
    lappend partitions {*}$found
  }
  set_timing_derate -early -cell_delay $::env(ECO_PARTITION_EARLY_DERATE) $partitions
  utl::info FLW 121 "[llength $partitions] partitions' delays at an early derate of\
    $::env(ECO_PARTITION_EARLY_DERATE) for hold repair."
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# only new, resized and moved cells move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
       && [lindex [dict get $placed $name] 1] eq [$inst getOrigin] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 95 "placement violations: [check_placement -verbose]"

# nets whose pins changed
set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net] } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
utl::info FLW 96 "$changed nets to route again."
set record [open $::env(BUILD)/8_1_eco_changed.txt w]
puts $record $changed
close $record
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/8_1_eco_congestion.rpt

# the detailed route runs in sessions of its own (eco_route.sh), so that one that stops on a pin
# without access point can be run again
write_db $::env(BUILD)/8_1_eco_placed.odb
