# the routed ECO is not used here: its detailed route stopped on a flop's scan-enable pin that
# had lost its access points (DRT-1231), see record Tracker at 56 entries. the final layout is
# the routed one with threshold swaps.
# the port balance moves port registers more than 40 ps from the mean at SS to a leaf near it
ECO_PORT_BALANCE = 1
ECO_PORT_TOLERANCE = 40
