# the routed bank's extraction puts 18 pins 1 to 41 ps over the 320 ps slew limit at SS, on long
# nets that the estimate at global route passed; the threshold stage swaps their drivers
VT_ECO_SLEW = 1
# slew and capacitance repaired to a margin at global route (global_route.tcl)
GROUTE_TCL = $(FLOW_DIR)/rdc_bank/global_route.tcl
