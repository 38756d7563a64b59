# the final layout is the routed ECO's: port balance, slew, setup and hold repaired on the
# extracted wires (eco.tcl, eco_route.sh), record Tracker at 56 entries
export FINAL_SOURCE = 8_1_eco.odb
# the port balance moves port registers more than 40 ps from the mean at SS to a leaf near it
ECO_PORT_BALANCE = 1
ECO_PORT_TOLERANCE = 40
