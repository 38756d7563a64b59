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

  # a clock gate that clocks port registers alone goes onto their branch, while one that clocks
  # other registers too keeps its port registers on the tree builder's tree
  dict for {gate members} $gated {
    set loads -1
    if { [string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm CLK] getNet] eq $root } {
      set loads [llength [lsearch -all [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { $iterm isInputSignal }] 1]]
    }
    if { $loads == [llength $members] } {
      [$gate findITerm CLK] disconnect
      foreach member $members {
        lassign $member name inst side
        dict set ::port_register_list $name [list $inst $side $gate]
      }
    } else {
      utl::info FLW 80 "[llength $members] port registers stay behind [$gate getName], which clocks other registers too."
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
