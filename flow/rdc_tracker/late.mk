# the final layout is the second routed round's: the first (eco.tcl, eco_route.sh) repairs port
# balance, slew, setup and hold on the routed stage's extraction, the second (slew_eco.tcl) the
# nets whose slew its own extraction reads near the limit (record Tracker at 56 entries)
export FINAL_SOURCE = 8_3_slew.odb
# the port balance moves port registers more than 40 ps from the mean at SS to a leaf near it
ECO_PORT_BALANCE = 1
ECO_PORT_TOLERANCE = 40
