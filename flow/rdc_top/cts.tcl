# the tree builder balances every other sink against the partitions' root gates, whose delay runs
# on into the partitions, and hangs port registers wherever its tree reaches them. port
# registers and root gates therefore leave the clock while the tree is built, and get branches
# of their own that are balanced to the mean arrival of the top's registers afterwards.
source $::env(FLOW_DIR)/common/clock_util.tcl
source $::env(FLOW_DIR)/rdc_top/clock_branches.tcl
source $::env(FLOW_DIR)/common/clock_leaves.tcl

# the partitions' gates and the port registers leave the clock while the tree is built
rename clock_tree_synthesis clock_tree_synthesis_common
proc clock_tree_synthesis { args } {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set ::partition_gate_list [partition_gates]
  foreach gate $::partition_gate_list {
    set clock_pin [[lindex $gate 0] findITerm CLK]
    if { [$clock_pin getNet] ne $root } {
      utl::error FLW 75 "the root gate of [[lindex $gate 1] getName] is not on the clock port's net."
    }
    $clock_pin disconnect
  }
  set ::port_register_list {}
  set gated {}
  dict for {name data} [port_register_sides] {
    lassign $data inst side
    set clock_pin [$inst findITerm CLK]
    if { [$clock_pin getNet] eq $root } {
      $clock_pin disconnect
      dict set ::port_register_list $name [list $inst $side ""]
      continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        dict lappend gated [$iterm getInst] [list $name $inst $side]
      }
    }
  }

  # top registers beside an edge's port registers join its branch, because the tree builder
  # reaches such small groups far from its other sinks over long wires
  set reach [expr { $::env(PORT_NEIGHBOUR_REACH) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set anchors {}
  set members {}
  dict for {name data} $::port_register_list {
    lassign $data inst side
    lappend anchors [concat [centre $inst] $side]
    dict set members [$inst getName] 1
  }
  set neighbours 0
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [$master isBlock]
         || [string match ICG* [$master getName]] || [dict exists $members [$inst getName]] } {
      continue
    }
    lassign [centre $inst] x y
    foreach anchor $anchors {
      lassign $anchor anchor_x anchor_y side
      if { abs($x - $anchor_x) + abs($y - $anchor_y) <= $reach } {
        $iterm disconnect
        dict set ::port_register_list [$inst getName] [list $inst $side ""]
        incr neighbours
        break
      }
    }
  }
  utl::info FLW 82 "$neighbours other registers within $::env(PORT_NEIGHBOUR_REACH) um of port registers join their branches."

  # a clock gate of port registers goes onto their branch with every register it clocks, since
  # the tree builder balances such a gate against its other registers
  dict for {gate members} $gated {
    set sinks {}
    if { [string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm CLK] getNet] eq $root } {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend sinks $iterm
        }
      }
    }
    set others {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if { [$inst getName] ni [lmap member $members { [lindex $member 1] getName }] } {
        lappend others $inst
      }
      if { [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]] } {
        set sinks {}
        break
      }
    }
    if { [llength $sinks] == 0 } {
      utl::info FLW 80 "[llength $members] port registers stay behind [$gate getName], which clocks more than registers."
      continue
    }
    [$gate findITerm CLK] disconnect
    # one branch a gate, on the edge of its first port register
    set side [lindex $members 0 2]
    foreach member $members {
      lassign $member name inst
      dict set ::port_register_list $name [list $inst $side $gate]
    }
    foreach inst $others {
      dict set ::port_register_list [$inst getName] [list $inst $side $gate]
    }
    if { [llength $others] } {
      utl::info FLW 81 "[llength $others] other registers follow [$gate getName] onto the $side branch."
    }
  }

  clock_tree_synthesis_common {*}$args

  # the tree builder can leave a leaf beside its parent, far from its registers (the sensor
  # clock's, up to 98 um and a bank away); such leaves move to their registers. it can also
  # cluster a few registers with a group far from them, and those get a leaf of their own.
  set moved [move_far_leaves $::env(CTS_LEAF_REACH)]
  set split [split_far_sinks $::env(CTS_SINK_REACH)]
  if { $moved + $split > 0 } {
    repair_clock_nets
  }

  set branches [concat [port_trees $::port_register_list] [partition_branches $::partition_gate_list]]
  balance_branches $root $branches

  # the root gates now stand beside their partitions, away from their enable logic
  estimate_parasitics -placement
  repair_design
}

source $::env(FLOW_DIR)/common/cts.tcl
