source $::env(FLOW_DIR)/common/clock_util.tcl

# delay of one balancing buffer at SS, ps, as the tree stage's estimate gives it (BUFx4 into the
# next buffer's input). a smaller step adds a buffer for an error that one buffer overshoots.
set ::delay_step 27.0
# port registers on one leaf buffer
set ::port_leaf_size 14
# longest wire a trunk buffer drives, um
set ::trunk_reach 60.0
# farthest a register may stand from its leaf buffer, um
set ::stray_reach 60.0

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# count delay buffers in front of one input pin
proc delay_chain { name pin count } {
  set source [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set chain {}
  for { set i 0 } { $i < $count } { incr i } {
    set net [insert_buffer_at ${name}_$i $::delay_master $source [list $pin] $x $y]
    lappend chain [driver_of $net]
    set source $net
  }
  return $chain
}

proc remove_chain { chain pin } {
  if { [llength $chain] == 0 } {
    return
  }
  set source [[[lindex $chain 0] findITerm A] getNet]
  $pin disconnect
  $pin connect $source
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# registers that the floorplan left FIRM, the capture registers as well as the port registers
proc port_register_clocks { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]] } {
      lappend pins [$inst findITerm CLK]
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 60 "no port register stands beside its pin."
  }
  return $pins
}

# mean clock arrival at SS, ps, of the registers under each unit of the tree
proc unit_arrivals { units memories } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set by_inst {}
  dict for {pin corners} $latencies {
    dict set by_inst [[sta::sta_to_db_inst [$pin instance]] getName] [expr { [dict get $corners slow] * 1e12 }]
  }
  set result {}
  dict for {unit registers} $units {
    set values {}
    foreach name $registers {
      if { ![dict exists $by_inst $name] } {
        utl::error FLW 66 "no clock arrival at $name."
      }
      lappend values [dict get $by_inst $name]
    }
    dict set result $unit [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  dict for {unit pin} $memories {
    dict set result $unit [expr { [get_property [get_pins $pin] arrival_max_rise] * 1.0 }]
  }
  return [list $result $by_inst]
}

# a register's unit, the clock gate above it or else the buffer two levels above it
proc register_unit { inst } {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return $driver
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  if { [llength $path] >= 3 } {
    return [lindex $path 1]
  }
  return ""
}

# trunk buffers spaced evenly from the clock port to (x, y), returning the last
proc build_trunk { name root x y } {
  lassign [centre [lindex [$root getBTerms] 0]] port_x port_y
  set length [expr { (abs($x - $port_x) + abs($y - $port_y)) / 1000.0 }]
  set count [expr { max(1, int(ceil($length / $::trunk_reach))) }]
  set source $root
  for { set i 1 } { $i <= $count } { incr i } {
    set fraction [expr { double($i) / $count }]
    set source [insert_buffer_at ${name}_trunk_$i $::trunk_master $source {} \
      [expr { round($port_x + ($x - $port_x) * $fraction) }] [expr { round($port_y + ($y - $port_y) * $fraction) }]]
  }
  utl::info FLW 65 "$name: trunk of $count buffers over [format %.1f $length] um."
  return [driver_of $source]
}

# the clock gate right above a register's clock pin, if any
proc register_gate { pin } {
  set net [$pin getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return $driver
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the port registers, and the clock gates that clock port registers only, leave the clock net
# while the tree is built and get branches of their own after it
rename clock_tree_synthesis clock_tree_synthesis_common
proc clock_tree_synthesis { args } {
  global memory_clocks
  set ::delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set ::leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
  set ::trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set port_pins [port_register_clocks]
  set port_names {}
  foreach pin $port_pins {
    dict set port_names [[$pin getInst] getName] 1
  }
  set free_pins {}
  set gates {}
  set mixed 0
  foreach pin $port_pins {
    set gate [register_gate $pin]
    if { $gate eq "" } {
      lappend free_pins $pin
      continue
    }
    set own 1
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] && ![dict exists $port_names [[$iterm getInst] getName]] } {
        set own 0
      }
    }
    if { $own } {
      dict set gates [$gate getName] $gate
    } else {
      incr mixed
    }
  }
  if { $mixed } {
    utl::warn FLW 64 "$mixed port registers share a clock gate with other registers and stay on the tree."
  }
  set root [[lindex $free_pins 0] getNet]
  foreach pin $free_pins {
    $pin disconnect
  }
  foreach gate [dict values $gates] {
    [$gate findITerm CLK] disconnect
  }
  clock_tree_synthesis_common {*}$args
  leaf_for_strays

  # the memories take their own trunks here, and the emptied list keeps the common stage from
  # hanging them on the tree
  set memories [build_memory_branches $memory_clocks]
  set memory_clocks {}

  build_port_branch $root $free_pins [dict values $gates]

  # the entry buffer goes in before the balancing, so that its delay and its net's are balanced
  if { $::env(CTS_ENTRY_BUFFER) ne "" } {
    insert_clock_entry
  }
  balance_tree $port_names $memories
}

# a register far from its leaf buffer takes a leaf buffer of its own, because the tree builder
# can hang a register on a distant leaf whose long net then fails the clock slew limit
proc leaf_for_strays { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm CLK]
    if { $pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$pin getNet] eq "NULL" } {
      continue
    }
    set driver [driver_of [$pin getNet]]
    if { $driver eq "" } {
      continue
    }
    lassign [centre $inst] x y
    lassign [centre $driver] driver_x driver_y
    set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0 }]
    if { $distance > $::stray_reach } {
      insert_buffer_at stray_clock_$count $::leaf_master [$pin getNet] [list $pin] $x $y
      utl::info FLW 67 "[$inst getName]: own leaf buffer, [format %.1f $distance] um from its leaf."
      incr count
    }
  }
  utl::info FLW 68 "$count registers farther than $::stray_reach um from their leaf."
}

# leaf buffers on the net source for clock pins in x order, port_leaf_size pins at most
proc build_leaves { name source pins } {
  set pins [lsort -integer -index 1 [lmap pin $pins { list $pin {*}[lrange [$pin getAvgXY] 1 2] }]]
  set leaves [expr { int(ceil(double([llength $pins]) / $::port_leaf_size)) }]
  set per_leaf [expr { int(ceil(double([llength $pins]) / $leaves)) }]
  set xs {}
  set ys {}
  for { set leaf 0 } { $leaf < $leaves } { incr leaf } {
    set group [lrange $pins [expr { $leaf * $per_leaf }] [expr { ($leaf + 1) * $per_leaf - 1 }]]
    set x [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]) }]
    set loads [lmap item $group { lindex $item 0 }]
    foreach load $loads {
      $load disconnect
    }
    insert_buffer_at ${name}_leaf_$leaf $::leaf_master $source $loads $x $y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / $leaves) }] [expr { round([tcl::mathop::+ {*}$ys] / $leaves) }] $leaves]
}

# port branch of each edge
# ungated registers hang on leaves under one driver, gated ones on leaves under their own gate
# placed among them, and a trunk from the clock port feeds the driver and the gates
proc build_port_branch { root free_pins gates } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  foreach side {south north} {
    set heads {}
    set pins {}
    foreach pin $free_pins {
      if { ([lindex [$pin getAvgXY] 2] > $middle) == ($side eq "north") } {
        lappend pins $pin
      }
    }
    if { [llength $pins] } {
      set driver_net [odb::dbNet_create $block port_clock_${side}]
      $driver_net setSigType CLOCK
      lassign [build_leaves port_clock_${side} $driver_net $pins] x y leaves
      set driver [odb::dbInst_create $block $::trunk_master port_clock_${side}_driver]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      [$driver findITerm Y] connect $driver_net
      lappend heads [$driver findITerm A] $x $y
      utl::info FLW 61 "$side: [llength $pins] free port registers on $leaves leaves."
    }
    foreach gate $gates {
      set output [[$gate findITerm GCLK] getNet]
      set pins {}
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          lappend pins $iterm
        }
      }
      if { ([lindex [[lindex $pins 0] getAvgXY] 2] > $middle) != ($side eq "north") } {
        continue
      }
      lassign [build_leaves [$gate getName]_port $output $pins] x y leaves
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      lappend heads [$gate findITerm CLK] $x $y
      utl::info FLW 61 "$side: [llength $pins] port registers behind [$gate getName] on $leaves leaves."
    }
    if { [llength $heads] == 0 } {
      continue
    }

    set x [expr { round([tcl::mathop::+ {*}[lmap {pin hx hy} $heads { set hx }]] * 3.0 / [llength $heads]) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap {pin hx hy} $heads { set hy }]] * 3.0 / [llength $heads]) }]
    set trunk [build_trunk port_clock_${side} $root $x $y]
    foreach {pin hx hy} $heads {
      $pin connect [[$trunk findITerm Y] getNet]
    }
  }
}

# memory trunks
# the memories are clocked MEMORY_CLOCK_ADVANCE ps before the registers at SS to cover their
# 50 ps input hold time. the 160 um trunk to the far SRAM comes about 85 ps early and no earlier.
proc build_memory_branches { memory_clocks } {
  set drivers {}
  foreach pair $memory_clocks {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set name memory_clock_[string map {\\ {} [ {} ] {} . _} [[$iterm getInst] getName]]
    set trunk [build_trunk $name $root $x $y]
    $iterm connect [[$trunk findITerm Y] getNet]
    dict set drivers [$trunk getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $drivers
}

# balancing
# every unit (a clock gate, a buffer two levels above its registers, a port driver) is brought
# to the mean arrival of the free registers at SS, and each memory to that less its advance,
# because the tree builder balances the gates only coarsely and shift paths across branches
# would need hold buffers
proc balance_tree { port_names memories } {
  set block [ord::get_db_block]
  set middle [expr { ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 }]
  set units {}
  set free {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set name [$inst getName]
    set unit [register_unit $inst]
    if { [dict exists $port_names $name] && ($unit eq "" || ![string match ICG* [[$unit getMaster] getName]]) } {
      set side [expr { [lindex [centre $inst] 1] > $middle ? "north" : "south" }]
      set unit [$block findInst port_clock_${side}_driver]
    }
    if { $unit eq "" } {
      continue
    }
    dict lappend units [$unit getName] $name
    if { ![string match ICG* [[$unit getMaster] getName]] && ![dict exists $port_names $name] } {
      lappend free $name
    }
  }
  lassign [unit_arrivals $units $memories] arrivals by_inst
  set target [expr { [tcl::mathop::+ {*}[lmap name $free { dict get $by_inst $name }]] / [llength $free] }]
  utl::info FLW 62 "[dict size $units] units, free registers at [format %.1f $target] ps at SS."

  set counts {}
  set chains {}
  dict for {unit arrival} $arrivals {
    dict set counts $unit 0
    dict set chains $unit {}
  }
  for { set round 0 } { $round < 6 } { incr round } {
    set changed 0
    set worst 0
    dict for {unit arrival} $arrivals {
      set error [expr { $target - $arrival }]
      if { [dict exists $memories $unit] } {
        set error [expr { $error - $::env(MEMORY_CLOCK_ADVANCE) }]
      }
      set worst [expr { max($worst, abs($error)) }]
      set inst [$block findInst $unit]
      set pin [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
      set count [dict get $counts $unit]
      set add [expr { int(round($error / $::delay_step)) }]
      if { $add < 0 && $count == 0 } {
        # late with no chain to shorten, so one level up unless that is the clock port or a net
        # of the entry buffer or its trunks, which must keep their few loads
        set parent [driver_of [$pin getNet]]
        if { $parent ne "" && $error < -$::delay_step / 2 && [$parent findITerm A] ne "NULL" } {
          set upper [[$parent findITerm A] getNet]
          if { [llength [$upper getBTerms]] == 0 && ![string match clock_entry* [$upper getName]] } {
            $pin disconnect
            $pin connect $upper
            set changed 1
          }
        }
        continue
      }
      set next [expr { max(0, $count + $add) }]
      if { $next != $count } {
        remove_chain [dict get $chains $unit] $pin
        dict set chains $unit [delay_chain ${unit}_delay $pin $next]
        dict set counts $unit $next
        set changed 1
      }
    }
    utl::info FLW 63 "round $round: worst unit [format %.1f $worst] ps from [format %.1f $target],\
      [tcl::mathop::+ {*}[dict values $counts]] delay buffers."
    if { !$changed } {
      break
    }
    lassign [unit_arrivals $units $memories] arrivals by_inst
  }
}

source $::env(FLOW_DIR)/common/cts.tcl
