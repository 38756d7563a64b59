set stage_input $::env(BUILD)/3_pdn.odb
source $::env(FLOW_DIR)/common/open.tcl

proc net_of { block iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# the clock port behind a register, through clock gates, buffers and inverters
proc clock_port { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# every DFFHQN becomes the SDFH of the same drive and threshold. Both have only QN, so the
# function keeps its polarity. Any other register type has no scan twin here and stops the stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    $flop setOrient $orient
    $flop setOrigin {*}$origin
    $flop setPlacementStatus $status
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    if { $output ne "NULL" } {
      [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    utl::error FLW 31 "[$inst getName] is a $master, which has no scan twin."
  }
}

# clock gates open for the whole shift
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if { $tie ne $scan_enable } {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
global_connect

# unused tie cells
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set tie_net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm isOutputSignal] } {
        set tie_net [$iterm getNet]
      }
    }
    if { $tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1 } {
      odb::dbInst_destroy $inst
      if { $tie_net ne "NULL" } {
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

# locations for stitching, from a placement without timing
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2

# scan ports that the RTL left open, in index order
set free_ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
      lappend free_ports $index
    }
  }
}
set free_ports [lsort -integer $free_ports]

# the clock gate in front of a register, or none for the free branch
proc clock_branch { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
set by_branch [expr { [info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "branch" }]

set planned 0
foreach entry $::env(SCAN_CHAINS) {
  incr planned [package_constant [lindex [split $entry :] 1]]
}
if { $planned != [llength $free_ports] } {
  utl::error FLW 32 "$planned chains planned, [llength $free_ports] free scan_in ports."
}
foreach port [dict keys $domains] {
  if { [lsearch -glob $::env(SCAN_CHAINS) "$port:*"] < 0 } {
    utl::error FLW 33 "[llength [dict get $domains $port]] flops on clock '$port' have no chain."
  }
}

# chains by location
# each clock's flops are cut into as many vertical strips as it has chains. A chain climbs the
# west half of its strip and comes down the east half, so that both ends lie near the south edge
# where the scan ports are. No chain ends on a synchronizer's first stage.
set report [open $::env(BUILD)/reports/4_scan.txt w]
set order_file [open $::env(BUILD)/scan_chains.txt w]
set port_index 0
set odd_chains 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port constant
  set chains [package_constant $constant]
  set flops {}
  foreach flop [dict get $domains $port] {
    set box [$flop getBBox]
    lappend flops [list $flop [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]

  # with SCAN_ORDER = branch the flops behind each clock gate follow one another, gates in the
  # order of their flops' mean x and the free branch last, each branch in strips up and down.
  # A shift path then joins two branches only where a chain passes from one to the next, not
  # wherever a gated flop stands beside a free one. The chains are cut from that sequence.
  if { $by_branch } {
    set branches {}
    foreach item $flops {
      dict lappend branches [clock_branch [[[lindex $item 0] findITerm CLK] getNet]] $item
    }
    set keys {}
    dict for {branch members} $branches {
      set mean [expr { [tcl::mathop::+ {*}[lmap item $members { lindex $item 1 }]] / [llength $members] }]
      lappend keys [list $branch [expr { $branch eq "" ? "inf" : $mean }]]
    }
    set sequence {}
    set strip_width 6000
    foreach key [lsort -real -index 1 $keys] {
      set members [dict get $branches [lindex $key 0]]
      set strips {}
      foreach item $members {
        dict lappend strips [expr { [lindex $item 1] / $strip_width }] $item
      }
      set upward 1
      foreach strip [lsort -integer [dict keys $strips]] {
        set part [lsort -integer -index 2 [dict get $strips $strip]]
        lappend sequence {*}[expr { $upward ? $part : [lreverse $part] }]
        set upward [expr { !$upward }]
      }
    }
    set flops $sequence
  }

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set strip [lrange $flops [expr { $chain * $count / $chains }] [expr { ($chain + 1) * $count / $chains - 1 }]]
    if { $by_branch } {
      set order [lmap item $strip { lindex $item 0 }]
    } else {
      set half [expr { [llength $strip] / 2 }]
      set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
      set order [lmap item $order { lindex $item 0 }]
    }

    for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
      if { ![string match *stage1* [[lindex $order $last] getName]] } {
        break
      }
    }
    if { $last < 0 } {
      utl::error FLW 34 "chain $chain of $port holds only synchronizer stages."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set index [lindex $free_ports $port_index]
    incr port_index
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [net_of $block [$flop findITerm QN] "[$flop getName]_qn"]
      puts $order_file "$index [$flop getName]"
    }

    # the RTL ties scan_out low. The port leaves that net and takes the last flop's QN,
    # through an inverter when the chain is odd and a buffer otherwise, so that every chain
    # shifts without inversion.
    set old [$scan_out getNet]
    $scan_out disconnect
    if { $old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1 } {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    set out_net [$block findNet "scan_out\[$index\]"]
    if { $out_net eq "NULL" } {
      set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    }
    $scan_out connect $out_net
    set cell [expr { [llength $order] % 2 ? "INVx2" : "BUFx2" }]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)] \
      "scan_out_driver_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    if { $cell eq "INVx2" } {
      incr odd_chains
    }
    puts $report [format "chain %d clock %s flops %d first %s last %s" $index $port [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $order_file
puts $report "swapped $swapped gates_on_scan_en $gates odd_chains_inverted $odd_chains"
close $report
global_connect
puts [exec cat $::env(BUILD)/reports/4_scan.txt]

write_db $::env(BUILD)/4_scan.odb
