# slew and capacitance are repaired to a wider margin than the bank's, because the routed
# extraction reads the tracker's long nets a median 1.25 times slower than this estimate, and a
# margin of 40% catches most of those that end over the limit (record Tracker at 56 entries)
rename repair_design repair_design_common
proc repair_design { args } {
  repair_design_common -slew_margin 40 -cap_margin 20 {*}$args
}
source $::env(FLOW_DIR)/common/global_route.tcl
