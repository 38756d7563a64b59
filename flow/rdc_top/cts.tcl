# The top's clock tree: the common stage builds the tree of the top's own registers, while the
# port registers and the partitions' root clock gates are clocked by branches of their own.
#
# The tree builder treats each root gate as a sink whose insertion delay runs on into the
# partition, and balances everything else against the latest of them (port registers at 712 ps
# at SS in the first full pass). Left to it, the port registers also hang wherever the tree
# reaches them: one repeater of the second pass clocked 24 of them 70 ps late once routed.
# Here every port register stands beside its pins (global_place.tcl), and each edge's registers
# get a tree of their own, fed from the clock port by a trunk of buffers. Each root gate moves
# beside its partition's clock pin and is fed by a trunk too. The trunks are then lengthened or
# shortened until each edge's registers and each partition's port registers (its pin arrival
# plus the latency that its view for the top's flow gives, abstract.tcl) meet the mean arrival
# of the top's other registers at SS and FF alike.
source $::env(FLOW_DIR)/common/clock_util.tcl
source $::env(FLOW_DIR)/rdc_top/clock_branches.tcl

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

  # a clock gate of port registers goes onto their branch with every register it clocks. On the
  # tree builder's tree, a gate that also clocks other registers was balanced against those,
  # and left its two response-merge port registers 85 ps after the mean at SS.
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

  set branches [concat [port_trees $::port_register_list] [partition_branches $::partition_gate_list]]
  balance_branches $root $branches

  # the root gates now stand beside their partitions, away from their enable logic
  estimate_parasitics -placement
  repair_design
}

source $::env(FLOW_DIR)/common/cts.tcl
