# the final layout is the second routed round's: the first (eco.tcl, eco_route.sh) repairs port
# balance, slew, setup and hold on the routed stage's extraction, the second (slew_eco.tcl) the
# nets whose slew its own extraction reads near the limit (record Tracker at 56 entries)
export FINAL_SOURCE = 8_3_slew.odb
# the port balance moves port registers more than 40 ps from the mean at SS to a leaf near it
ECO_PORT_BALANCE = 1
ECO_PORT_TOLERANCE = 40
GROUTE_TCL = $(FLOW_DIR)/rdc_tracker/global_route.tcl
# the tall outline's first detailed route left most markers on M2 and M3 while M4 and M5 stayed
# under half used at global route, so global routing takes M2 and M3 at a lower capacity
export ROUTING_LAYER_ADJUSTMENTS = M2 0.6 M3 0.5 M4 0.15 M5 0.15
