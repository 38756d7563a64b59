# The routed bank's extraction read 18 pins up to 41 ps over the 320 ps slew limit at SS, on long
# nets that passed on the estimate here, so slew and capacitance are repaired to a margin.
rename repair_design repair_design_common
proc repair_design { args } {
  repair_design_common -slew_margin 20 -cap_margin 10 {*}$args
}
source $::env(FLOW_DIR)/common/global_route.tcl
