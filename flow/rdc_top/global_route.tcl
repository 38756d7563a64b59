# The top's global route: the common stage, with slew and capacitance repaired to a margin
# under their limits. The estimate from global routing reads the top's long nets faster than
# their extracted wires: in the first full pass seven pins of the routed top were over the
# 320 ps slew limit at SS, by up to 45 ps (14%), with no violation left at global route.
# margins in percent of the limits
rename repair_design repair_design_common
proc repair_design { args } {
  repair_design_common -slew_margin 20 -cap_margin 10 {*}$args
}
source $::env(FLOW_DIR)/common/global_route.tcl
