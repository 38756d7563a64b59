# the final layout is the second routed round's: the first (eco.tcl, eco_route.sh) repairs port
# balance, slew, setup and hold on the routed stage's extraction, the second (slew_eco.tcl) the
# nets whose slew its own extraction reads near the limit (record Tracker at 56 entries)
export FINAL_SOURCE = 8_3_slew.odb
# the port balance moves port registers more than 40 ps from the mean at SS to a leaf near it
ECO_PORT_BALANCE = 1
ECO_PORT_TOLERANCE = 40
GROUTE_TCL = $(FLOW_DIR)/rdc_tracker/global_route.tcl
# the first detailed route left most of its first pass's markers on M2 while M4 stayed under a
# third used at global route, so global routing takes M2 at a lower capacity. M3 cannot give way
# as well: the tall outline's vertical wires fill it, and lower M3 capacities left global
# routing's overflow unresolved after 38 rounds (record Tracker at 56 entries)
export ROUTING_LAYER_ADJUSTMENTS = M2 0.4
# clock entry buffer beside the clock pin, as in the bank, so that the tracker's views read its
# clock as a session driven by the top's tree does (record Clock entry)
CTS_ENTRY_BUFFER = BUFx16f_ASAP7_75t_L
