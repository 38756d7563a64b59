set ::clock_tree_built 1
set stage_input $::env(BUILD)/8_1_eco.odb
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_util.tcl

# the routed ECO's own extraction. a read without -corner annotates only one corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/8_1_eco.spef
}
set_propagated_clock [all_clocks]
read_constraints $::env(SDC_FILE)
report_metrics_summary 8_3_slew_before

set block [ord::get_db_block]
set target_ps [expr { $::env(SLEW_ECO_LIMIT) * (1.0 - $::env(SLEW_ECO_MARGIN) / 100.0) }]

# what a net's routing depends on
proc net_signature { net } {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getOrigin] \
      [$inst getOrient]
  }]
}
proc changed_nets { signatures } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net] } {
      lappend nets $net
    }
  }
  return $nets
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

# signal nets whose slew at a load, on the extracted wires, exceeds the target
proc slow_nets { target_ps } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] == 1 && [get_property $pin slew_max] > $target_ps } {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# repair_design buffers by its own wire estimate, which read these nets as within the limit, so
# only the named nets are open to it, and a wire's length bounds them
proc repair_nets { nets } {
  set open [dict create]
  foreach net $nets {
    dict set open [$net getName] 1
  }
  set closed {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && ![dict exists $open [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend closed $net
    }
  }
  repair_design -max_wire_length $::env(SLEW_ECO_WIRE_LENGTH) -slew_margin $::env(SLEW_ECO_MARGIN) \
    -cap_margin $::env(SLEW_ECO_MARGIN)
  foreach net $closed {
    $net setDoNotTouch 0
  }
}

# only new, resized and moved cells move while they are legalized
proc legalize { placed } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
         && [lindex [dict get $placed $name] 1] eq [$inst getOrigin]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 103 "placement violations: [check_placement -verbose]"
}

global_route -start_incremental

set nets [slow_nets $target_ps]
foreach net $nets {
  utl::info FLW 104 "[$net getName] is over [format %.0f $target_ps] ps on the extraction."
}
repair_nets $nets

# setup and hold as in the first round
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -max_utilization $::env(MAX_UTILIZATION)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
legalize $placed

# nets that the repairs and legalization changed, bounded the same way: a hold buffer that
# legalization set apart from its driver left the first round's worst slew
repair_nets [changed_nets $signatures]
legalize $placed

set changed [changed_nets $signatures]
foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 105 "[llength $changed] nets to route again."
set record [open $::env(SLEW_ECO_DIR)/8_1_eco_changed.txt w]
puts $record [llength $changed]
close $record
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/8_3_slew_congestion.rpt

# the detailed route runs as the first round's (eco_route.sh), in a folder of its own
write_db $::env(SLEW_ECO_DIR)/8_1_eco_placed.odb
