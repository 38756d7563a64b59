# The top's global route: the common stage, with the port budgets taken again once the wires are
# estimated, and slew and capacitance repaired to a margin under their limits.
#
# The SDC counts the port budgets from the register nearest the mean clock arrival, which it
# picks when it is read. The stage's opening reads it before any parasitics exist, and on bare
# pins it picked a register that the routed wires put 26 ps after the mean at FF: the stage's
# hold repair then saw input paths 26 ps better than sign-off did, which found ha_req_valid to
# u_west_port.valid_pin 42 ps short at FF (run Second full pass). The SDC is therefore read again
# on the routing estimate, ahead of every repair.
#
# The estimate from global routing reads the top's long nets faster than their extracted wires:
# in the first full pass seven pins of the routed top were over the 320 ps slew limit at SS, by
# up to 45 ps (14%), with no violation left at global route.
rename repair_design repair_design_common
proc repair_design { args } {
  read_constraints $::env(SDC_FILE)
  estimate_parasitics -global_routing
  # margins in percent of the limits
  repair_design_common -slew_margin 20 -cap_margin 10 {*}$args
}
# Over the partitions only M6 runs across the die, and the top's buses to and from its port
# registers cross there in bands as tall as the logic at their far end, so M6 and M7 keep more
# of their tracks than the layers below.
rename global_route global_route_common
proc global_route { args } {
  if { ![info exists ::crossing_adjusted] } {
    set ::crossing_adjusted 1
    set_global_routing_layer_adjustment M6-M7 $::env(CROSSING_ROUTING_ADJUSTMENT)
  }
  global_route_common {*}$args
}
source $::env(FLOW_DIR)/common/global_route.tcl
