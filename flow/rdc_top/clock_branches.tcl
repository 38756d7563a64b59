source $::env(FLOW_DIR)/rdc_top/port_sides.tcl

set ::trunk_buffer $::env(CTS_ROOT_BUFFER)
set ::leaf_buffer $::env(PORT_CLOCK_LEAF_BUFFER)
# longest wire that a trunk buffer drives, um
set ::trunk_reach 60.0

# the partitions' port-register latency in ps at the slow and the fast corner, from their
# views for the top's flow
proc partition_latency { master } {
  set latency {}
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if { [file tail $lib] ne "${master}_${corner}_cts.lib" } {
        continue
      }
      set source [open $lib]
      set text [read $source]
      close $source
      if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $text -> value] } {
        utl::error FLW 70 "$lib has no clock-tree path."
      }
      dict set latency $corner $value
    }
    if { ![dict exists $latency $corner] } {
      utl::error FLW 71 "no $corner view for the top's flow of $master."
    }
  }
  return $latency
}

# root gate, partition, latency and clock pin of each partition
proc partition_gates { } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pin [$inst findITerm clk]
    if { $pin eq "NULL" } {
      continue
    }
    set driver {}
    foreach iterm [[$pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match ICG* [[$driver getMaster] getName]] } {
      utl::error FLW 72 "[$inst getName]/clk is not driven by a clock gate."
    }
    lappend gates [list $driver $inst [partition_latency [[$inst getMaster] getName]] $pin]
  }
  if { [llength $gates] == 0 } {
    utl::error FLW 73 "no partition clock gate found."
  }
  return $gates
}

proc centre { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc new_buffer { master name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  if { $input ne "" } {
    [$inst findITerm A] connect $input
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# a chain of count buffers from the net source to the pins loads, spread along the path (a list
# of points); returns its instances
proc build_chain { prefix source loads count path } {
  set lengths {0}
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    lappend lengths [expr { [lindex $lengths end] + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  set total [lindex $lengths end]
  set insts {}
  set net $source
  for { set i 0 } { $i < $count } { incr i } {
    set along [expr { $total * $i / $count }]
    set segment 0
    while { $segment < [llength $lengths] - 2 && [lindex $lengths [expr { $segment + 1 }]] < $along } {
      incr segment
    }
    lassign [lrange $path [expr { 2 * $segment }] [expr { 2 * $segment + 3 }]] x0 y0 x1 y1
    set span [expr { max(1, [lindex $lengths [expr { $segment + 1 }]] - [lindex $lengths $segment]) }]
    set fraction [expr { double($along - [lindex $lengths $segment]) / $span }]
    set inst [new_buffer $::trunk_buffer ${prefix}_$i [expr { $x0 + ($x1 - $x0) * $fraction }] \
      [expr { $y0 + ($y1 - $y0) * $fraction }] $net]
    set net [[$inst findITerm Y] getNet]
    lappend insts $inst
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $insts
}

# takes a chain out again, the loads back on its source
proc destroy_chain { insts loads source } {
  foreach load $loads {
    $load disconnect
    $load connect $source
  }
  foreach inst $insts {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
  }
}

# a tree over the leaves (buffer instances in order along an edge), halving the list at each
# level; returns its root buffer, whose input is left open
proc join_leaves { prefix leaves } {
  if { [llength $leaves] == 1 } {
    return [lindex $leaves 0]
  }
  set half [expr { [llength $leaves] / 2 }]
  set first [join_leaves ${prefix}0 [lrange $leaves 0 $half-1]]
  set second [join_leaves ${prefix}1 [lrange $leaves $half end]]
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  set node [new_buffer $::trunk_buffer $prefix [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] ""]
  foreach child [list $first $second] {
    [$child findITerm A] connect [[$node findITerm Y] getNet]
  }
  return $node
}

# each edge's port registers in leaves of at most PORT_CLOCK_LEAF registers, neighbours along
# the edge, each no further than twice the trunk's reach from the one before it and no further
# than CTS_SINK_REACH from the first of its leaf, under a tree of their own. those behind a clock
# gate get a tree of their own below the gate, which moves to the tree's root.
proc port_trees { registers } {
  set limit [expr { 2 * $::trunk_reach * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set span [expr { $::env(CTS_SINK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set sides {}
  dict for {name data} $registers {
    lassign $data inst side gate
    lassign [centre $inst] x y
    dict lappend sides [list $side $gate] [list $inst [expr { $side in {west east} ? $y : $x }] $x $y]
  }
  set branches {}
  set gated 0
  dict for {key members} $sides {
    lassign $key side gate
    if { $gate ne "" } {
      set side ${side}_gated[incr gated]
    }
    set members [lsort -integer -index 1 $members]
    set groups {}
    set group {}
    foreach member $members {
      if { [llength $group] && (abs([lindex $member 2] - [lindex $group end 2])
           + abs([lindex $member 3] - [lindex $group end 3]) > $limit
           || abs([lindex $member 2] - [lindex $group 0 2])
           + abs([lindex $member 3] - [lindex $group 0 3]) > $span) } {
        lappend groups $group
        set group {}
      }
      lappend group $member
    }
    lappend groups $group
    set leaves {}
    foreach group $groups {
      set count [expr { int(ceil(double([llength $group]) / $::env(PORT_CLOCK_LEAF))) }]
      for { set i 0 } { $i < $count } { incr i } {
        set part [lrange $group [expr { $i * [llength $group] / $count }] \
          [expr { ($i + 1) * [llength $group] / $count - 1 }]]
        set x [expr { [tcl::mathop::+ {*}[lmap member $part { lindex $member 2 }]] / [llength $part] }]
        set y [expr { [tcl::mathop::+ {*}[lmap member $part { lindex $member 3 }]] / [llength $part] }]
        set leaf [new_buffer $::leaf_buffer port_clock_${side}_leaf[llength $leaves] $x $y ""]
        foreach member $part {
          set clock_pin [[lindex $member 0] findITerm CLK]
          $clock_pin disconnect
          $clock_pin connect [[$leaf findITerm Y] getNet]
        }
        lappend leaves $leaf
      }
    }
    set top [join_leaves port_clock_${side}_ $leaves]
    lassign [centre $top] x y
    set input [$top findITerm A]
    if { $gate ne "" } {
      $input connect [[$gate findITerm GCLK] getNet]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set input [$gate findITerm CLK]
    }
    lappend branches [dict create name $side input $input x $x y $y \
      registers [lmap member $members { [lindex $member 0] findITerm CLK }]]
    utl::info FLW 78 "[llength $members] port registers on the $side edge under [llength $leaves] leaves."
  }
  return $branches
}

# each root gate beside its partition's clock pin, on the side of the clock port, with a buffer
# between them: the gate alone drives the pin's 15 fF at 232 ps of slew at SS
proc partition_branches { gates } {
  set block [ord::get_db_block]
  lassign [centre [$block findBTerm clk]] port_x port_y
  set branches {}
  foreach gate $gates {
    lassign $gate inst partition latency pin
    lassign [centre $pin] x y
    set box [$partition getBBox]
    set y [expr { $port_y < [$box yMin] ? [$box yMin] - 2000 : [$box yMax] + 2000 }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    build_chain partition_clock_[$partition getName]_pin [[$inst findITerm GCLK] getNet] \
      [list $pin] 1 [list $x $y $x $y]
    lappend branches [dict create name [$partition getName] input [$inst findITerm CLK] x $x y $y \
      registers {} pin [$partition getName]/clk latency $latency]
  }
  return $branches
}

proc sta_pin { iterm } {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 79 "no timing pin $name."
  }
  return $pin
}

# arrival of the rising clock edge at a pin, in ps at the slow and the fast corner
proc corner_arrival { pin } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrival {}
  foreach corner {slow fast} {
    if { ![dict exists $times clk $corner] } {
      utl::error FLW 74 "no clock arrival at [get_full_name $pin] at $corner."
    }
    dict set arrival $corner [expr { [dict get $times clk $corner] * 1e12 }]
  }
  return $arrival
}

proc mean_arrival { pins } {
  set sums {slow 0.0 fast 0.0}
  foreach pin $pins {
    dict for {corner time} [corner_arrival $pin] {
      dict set sums $corner [expr { [dict get $sums $corner] + $time }]
    }
  }
  dict map {corner sum} $sums { expr { $sum / [llength $pins] } }
}

# The trunks: each branch is fed from the clock port along the die's south margin and then up
# its own column, by a chain of buffers that starts as long as the reach allows. Each round
# measures every branch against the mean arrival of the top's other registers and moves its
# chain by the count of buffers that leaves the worse of the two corners nearest to zero. Where
# a partition comes late even on a chain of one buffer, by more than half a buffer on the mean
# of the two corners, the top's own tree is delayed at its root instead, which every port branch
# then follows.
proc balance_branches { root branches } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port [lindex [$root getBTerms] 0]
  lassign [centre $port] port_x port_y
  set lane [expr { [$core yMin] + 3 * $dbu }]

  set inputs [lmap branch $branches { dict get $branch input }]
  set tree_loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend tree_loads $iterm
    }
  }
  # the top's own registers, which the tree builder clocked
  set tree_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if { ![regexp {^u_(bank\d|tracker|sensor)/} [get_full_name $pin]] } {
      lappend tree_pins $pin
    }
  }
  set register_pins {}
  foreach branch $branches {
    dict set register_pins [dict get $branch name] [lmap iterm [dict get $branch registers] { sta_pin $iterm }]
  }

  set counts {}
  set paths {}
  foreach branch $branches {
    set x [dict get $branch x]
    set y [dict get $branch y]
    set path [list $port_x $port_y $port_x $lane $x $lane $x $y]
    dict set paths [dict get $branch name] $path
    set length [expr { (abs($x - $port_x) + abs($y - $lane) + abs($lane - $port_y)) / double($dbu) }]
    dict set counts [dict get $branch name] [expr { max(1, int(ceil($length / $::trunk_reach))) }]
  }
  set root_delay 0
  set previous {}
  set chains {}
  set root_chain {}
  for { set round 0 } { $round < 12 } { incr round } {
    foreach chain $chains {
      destroy_chain {*}$chain
    }
    set chains {}
    if { [llength $root_chain] } {
      destroy_chain $root_chain $tree_loads $root
      set root_chain {}
    }
    foreach branch $branches {
      set name [dict get $branch name]
      set insts [build_chain branch_clock_$name $root [list [dict get $branch input]] \
        [dict get $counts $name] [dict get $paths $name]]
      lappend chains [list $insts [list [dict get $branch input]] $root]
      dict set firsts $name [get_pins [[lindex $insts 0] getName]/A]
    }
    if { $root_delay > 0 } {
      set root_chain [build_chain clock_root_delay $root $tree_loads $root_delay \
        [list $port_x [expr { $port_y + 2 * $dbu }] $port_x [expr { $port_y + 2 * $dbu }]]]
    }

    # measure
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [mean_arrival $tree_pins]
    set offsets {}
    set steps {}
    set line {}
    foreach branch $branches {
      set name [dict get $branch name]
      if { [dict exists $branch pin] } {
        set arrival [corner_arrival [get_pins [dict get $branch pin]]]
        set arrival [dict map {corner time} $arrival { expr { $time + [dict get $branch latency $corner] } }]
      } else {
        set arrival [mean_arrival [dict get $register_pins $name]]
      }
      set start [corner_arrival [dict get $firsts $name]]
      set end [corner_arrival [sta_pin [dict get $branch input]]]
      # a buffer's worth: what the last change of the chain moved, else the chain's average
      foreach corner {slow fast} {
        dict set offsets $name $corner [expr { [dict get $arrival $corner] - [dict get $target $corner] }]
        set step [expr { ([dict get $end $corner] - [dict get $start $corner]) / [dict get $counts $name] }]
        if { [dict exists $previous $name] && [lindex [dict get $previous $name] 0] != [dict get $counts $name]
             && $root_delay == [lindex [dict get $previous $name] 1] } {
          lassign [dict get $previous $name] count - before
          set moved [expr { ([dict get $offsets $name $corner] - [dict get $before $corner]) \
            / ([dict get $counts $name] - $count) }]
          if { $moved > 0.25 * $step } {
            set step $moved
          }
        }
        dict set steps $name $corner $step
      }
      dict set previous $name [list [dict get $counts $name] $root_delay [dict get $offsets $name]]
      lappend line "$name [format %+.1f/%+.1f [dict get $offsets $name slow] [dict get $offsets $name fast]]"
    }
    utl::info FLW 77 "round $round: the top's registers at [format %.1f/%.1f [dict get $target slow] \
      [dict get $target fast]] ps at SS/FF, root delay $root_delay, trunks [dict values $counts];\
      branches against them: [join $line {, }] ps."

    # adjust
    set late 0
    set next {}
    foreach branch $branches {
      set name [dict get $branch name]
      set count [dict get $counts $name]
      set best 0
      set best_error ""
      set least [expr { 1 - $count }]
      for { set add $least } { $add <= 24 } { incr add } {
        set error 0
        foreach corner {slow fast} {
          set moved [expr { [dict get $offsets $name $corner] + $add * [dict get $steps $name $corner] }]
          set error [expr { max($error, abs($moved)) }]
        }
        if { $best_error eq "" || $error < $best_error - 0.5 } {
          set best $add
          set best_error $error
        }
      }
      if { $best == $least } {
        set remaining [expr { ([dict get $offsets $name slow] + $best * [dict get $steps $name slow] \
          + [dict get $offsets $name fast] + $best * [dict get $steps $name fast]) / 2 }]
        set late [expr { max($late, $remaining) }]
      }
      dict set next $name [expr { $count + $best }]
    }
    # a buffer's worth at the root, where the delay buffers stand together without wire
    set root_step [tcl::mathfunc::min {*}[lmap name [dict keys $steps] { dict get $steps $name slow }]]
    if { $late > $root_step / 2 } {
      incr root_delay [expr { int(ceil($late / $root_step)) }]
      set counts $next
      continue
    }
    if { $next eq $counts } {
      break
    }
    set counts $next
  }
}
