# The top's clock tree: the common stage, with the partitions' root clock gates kept out of the
# tree builder and clocked afterwards by chains of their own.
#
# The tree builder treats each gate as a sink whose insertion delay runs on to the partition's
# registers, and it balances every other sink against the latest of them. In the first full
# pass that delayed the top's port registers by 160 buffers, to 712 ps at SS, 150 to 200 ps
# after the partitions' registers (flat timing, run First full pass). Here the builder clocks the top's own registers alone. Each root gate then moves
# beside its partition's clock pin and takes the clock from the port through a chain of
# buffers long enough that the partition's port registers, at the mean arrival that its view
# for the top's flow gives (abstract.tcl), meet the mean arrival of the top's port registers
# at SS. Where even the shortest chain comes later than that, the top's own tree is delayed
# at its root instead.
source $::env(FLOW_DIR)/common/clock_util.tcl
source $::env(PROJECT_ROOT)/scripts/port_registers.tcl

set ::partition_buffer [expr { [info exists ::env(PARTITION_CLOCK_BUFFER)] ? \
  $::env(PARTITION_CLOCK_BUFFER) : $::env(CTS_ROOT_BUFFER) }]
# delay of one chain buffer at SS, ps, for the first estimate; every step is measured again
set ::partition_buffer_delay 24.0
# longest wire a chain buffer drives, um
set ::partition_buffer_reach 60.0

# the partitions' port-register latency at SS, from their views for the top's flow
proc partition_latency { master } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [file tail $lib] eq "${master}_slow_cts.lib" } {
      set source [open $lib]
      set text [read $source]
      close $source
      if { [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $text -> value] } {
        return $value
      }
      utl::error FLW 70 "$lib has no clock-tree path."
    }
  }
  utl::error FLW 71 "no view for the top's flow of $master."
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

# a chain of count buffers from the net source to the pins loads, spread evenly from (x0, y0)
# to (x1, y1); returns its instances
proc build_chain { prefix source loads count x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::partition_buffer]
  set insts {}
  set net $source
  for { set i 0 } { $i < $count } { incr i } {
    set name ${prefix}_$i
    set inst [odb::dbInst_create $block $master $name]
    set fraction [expr { $count == 1 ? 1.0 : double($i) / ($count - 1) }]
    $inst setLocation [expr { round($x0 + ($x1 - $x0) * $fraction) }] \
      [expr { round($y0 + ($y1 - $y0) * $fraction) }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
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

proc slow_arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || [string match *INF $value] } {
    utl::error FLW 74 "no clock arrival at [get_full_name $pin]."
  }
  return $value
}

# the partitions' gates leave the clock while the tree is built
rename clock_tree_synthesis clock_tree_synthesis_common
proc clock_tree_synthesis { args } {
  set ::partition_gate_list [partition_gates]
  set ::partition_gate_clocks {}
  foreach gate $::partition_gate_list {
    set clock_pin [[lindex $gate 0] findITerm CLK]
    lappend ::partition_gate_clocks [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
  clock_tree_synthesis_common {*}$args
  clock_partitions
}

proc clock_partitions { } {
  set block [ord::get_db_block]
  set root [lindex $::partition_gate_clocks 0 1]
  foreach pair $::partition_gate_clocks {
    if { [lindex $pair 1] ne $root } {
      utl::error FLW 75 "the partitions' gates are not on one clock net."
    }
  }
  set bterm [lindex [$root getBTerms] 0]
  if { $bterm eq "" } {
    utl::error FLW 76 "the partitions' gates are not clocked from a port."
  }
  lassign [centre $bterm] port_x port_y

  # each gate beside its partition's clock pin, on the side of the port, and a buffer between
  # them: the gate alone drives the pin's 15 fF at 232 ps of slew at SS
  foreach gate $::partition_gate_list {
    lassign $gate inst partition latency pin
    lassign [centre $pin] x y
    set box [$partition getBBox]
    set y [expr { $port_y < [$box yMin] ? [$box yMin] - 2000 : [$box yMax] + 2000 }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    build_chain partition_clock_[$partition getName]_pin [[$inst findITerm GCLK] getNet] \
      [list $pin] 1 $x $y $x $y
  }

  # chains: the shortest that a buffer at every reach allows, then as long as balance needs
  set ::partition_chains {}
  set counts {}
  foreach gate $::partition_gate_list pair $::partition_gate_clocks {
    lassign $gate inst partition latency pin
    lassign [centre $inst] x y
    set length [expr { (abs($x - $port_x) + abs($y - $port_y)) / 1000.0 }]
    lappend counts [expr { max(1, int(ceil($length / $::partition_buffer_reach))) }]
  }
  set root_delay 0
  set root_chain {}
  set root_loads {}
  for { set round 0 } { $round < 6 } { incr round } {
    # build
    foreach chain $::partition_chains {
      destroy_chain {*}$chain
    }
    if { [llength $root_chain] } {
      destroy_chain $root_chain $root_loads $root
      set root_chain {}
    }
    set ::partition_chains {}
    set index 0
    foreach gate $::partition_gate_list pair $::partition_gate_clocks count $counts {
      lassign $gate inst partition latency pin
      lassign [centre $inst] x y
      set clock_pin [lindex $pair 0]
      set name partition_clock_[$partition getName]
      set insts [build_chain $name $root [list $clock_pin] $count \
        [expr { $port_x + ($x - $port_x) / $count }] [expr { $port_y + ($y - $port_y) / $count }] $x $y]
      lappend ::partition_chains [list $insts [list $clock_pin] $root]
      incr index
    }
    # the top's own tree behind a chain of its own at the port, when it must come later
    if { $root_delay > 0 } {
      set chain_inputs {}
      foreach chain $::partition_chains {
        lappend chain_inputs [[lindex $chain 0 0] findITerm A]
      }
      set root_loads {}
      foreach iterm [$root getITerms] {
        if { [lsearch -exact $chain_inputs $iterm] < 0 && [$iterm isInputSignal] } {
          lappend root_loads $iterm
        }
      }
      set root_chain [build_chain partition_clock_top_delay $root $root_loads $root_delay \
        $port_x [expr { $port_y + 2000 }] $port_x [expr { $port_y + 2000 }]]
    }

    # measure
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [port_registers] {
      lappend arrivals [slow_arrival $pin]
    }
    set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set errors {}
    set line {}
    foreach gate $::partition_gate_list {
      lassign $gate inst partition latency pin
      set arrival [expr { [slow_arrival [get_pins [$partition getName]/clk]] + $latency }]
      lappend errors [expr { $target - $arrival }]
      lappend line "[$partition getName] [format %.1f [expr { $arrival - $target }]]"
    }
    utl::info FLW 77 "round $round: top port registers at [format %.1f $target] ps at SS,\
      root delay $root_delay, chains $counts; partitions' port registers against them: [join $line {, }] ps."

    # adjust
    set step $::partition_buffer_delay
    set least [tcl::mathfunc::min {*}$errors]
    if { $least < -$step / 2 } {
      incr root_delay [expr { int(ceil(-$least / $step)) }]
      continue
    }
    set changed 0
    set next {}
    foreach count $counts error $errors {
      set add [expr { int(round($error / $step)) }]
      if { $add != 0 } {
        set changed 1
      }
      lappend next [expr { max(1, $count + $add) }]
    }
    set counts $next
    if { !$changed } {
      break
    }
  }
}

source $::env(FLOW_DIR)/common/cts.tcl
