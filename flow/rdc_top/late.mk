# the top's global route repairs slew and capacitance to a margin and reads the SDC again on
# its estimate (global_route.tcl)
GROUTE_TCL = $(FLOW_DIR)/rdc_top/global_route.tcl
# the tree stage estimates the top's clock wires at M7's resistance, which matches the extracted
# trunks that global routing takes on M4 and M5 far better than M5's
export CLOCK_WIRE_LAYER = M7
# the final layout is the second routed round's, on the first round's threshold-swapped layout
# and its extraction. the port registers stand on branches of their own (cts.tcl), so the ECO
# moves none between leaves.
export FINAL_SOURCE = 8_5_hold.odb
# sign-off read a scan path into the register block 6.1 ps worse at FF than the hold round's own
# timing, which had repaired to 6 ps, so the hold round repairs to 10
export HOLD_ROUND_MARGIN = 10
ECO_PORT_BALANCE = 0
# the sensor clock's tree builder left a leaf buffer beside its parent, 95 um and a bank away from
# its ten registers (367 ps of slew at SS); the ECO moves such leaves to their registers
ECO_LEAF_REACH = 40
# registers of a slow leaf that stand on several sides of its buffer get leaves of their own
ECO_SPLIT_REACH = 20
# routing capacity kept on M6 and M7, over the partitions (global_route.tcl)
export CROSSING_ROUTING_ADJUSTMENT = 0.10
GROUTE_LEVEL_VARIABLES = CROSSING_ROUTING_ADJUSTMENT
# clock sinks further than this from the tree's mean on the routing estimate move to a leaf in
# reach that arrives near it (global_route.tcl)
export CLOCK_OUTLIER_TOLERANCE = 50
export CLOCK_OUTLIER_REACH = 50
GROUTE_LEVEL_VARIABLES += CLOCK_OUTLIER_TOLERANCE CLOCK_OUTLIER_REACH
# clock leaves further than this from the centre of their registers after the tree is built
# move to it (cts.tcl)
export CTS_LEAF_REACH = 25
# registers further than this from their leaf buffer get a leaf of their own (cts.tcl)
export CTS_SINK_REACH = 45
CTS_LEVEL_VARIABLES = CTS_LEAF_REACH CTS_SINK_REACH
CTS_LEVEL_INPUTS += $(FLOW_DIR)/common/clock_leaves.tcl
