set ::clock_tree_built 1
set stage_input $::env(BUILD)/8_1_eco_placed.odb
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_util.tcl

# wires also destroyed: those of the nets on pins that an earlier session of this route found
# without access point (DRT-1231), so that they are routed again from their guides
set block [ord::get_db_block]
set destroyed 0
set source [open $::env(ECO_REROUTE_PINS)]
foreach line [split [read $source] "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "#*" $name] } {
    continue
  }
  # a pattern names the pins of every instance that it matches, brackets unescaped
  if { [string first "*" $name] >= 0 } {
    lassign [split $name /] inst_pattern pin_pattern
    set matched 0
    foreach inst [$block getInsts] {
      if { ![string match $inst_pattern [string map {\\ {}} [$inst getName]]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [string match $pin_pattern [[$iterm getMTerm] getName]] && $net ne "NULL"
             && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
          incr matched
        }
      }
    }
    utl::info FLW 101 "$matched nets on pins $name are routed again."
    continue
  }
  # names in the database keep the netlist's escaped brackets
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" } {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if { $iterm eq "NULL" } {
    utl::error FLW 98 "no pin $name to route again."
  }
  set net [$iterm getNet]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 99 "[$net getName] on $name is routed again."
    incr destroyed
  }
}
close $source
utl::info FLW 100 "$destroyed further nets to route again."

detailed_route -output_drc $::env(BUILD)/reports/8_1_eco_drc.rpt -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 45 "nets are left unrouted after the ECO."
}

global_connect
write_db $::env(BUILD)/8_1_eco.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/8_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/8_1_eco.spef
}
report_metrics_summary 8_1_eco
