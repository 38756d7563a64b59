# the routed tracker's extraction puts 89 pins up to 88 ps over the 320 ps slew limit at SS and
# misses setup by 2.2 ps on five endpoints, on long nets that the estimate at global route
# passed. the threshold stage swaps drivers of slew violations, and the final layout is the
# routed ECO's, which repairs slew, setup and hold on the extracted wires.
VT_ECO_SLEW = 1
FINAL_SOURCE = 8_1_eco.odb
# the routed tracker's mc_ready_q arrives 48.7 ps after the port registers' mean at SS, over
# the 47.15 ps bound; the ECO moves port registers more than 40 ps from the mean to a leaf near it
ECO_PORT_BALANCE = 1
ECO_PORT_TOLERANCE = 40
