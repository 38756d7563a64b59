# the top's global route repairs slew and capacitance to a margin (global_route.tcl)
GROUTE_TCL = $(FLOW_DIR)/rdc_top/global_route.tcl
# the routed top's ECO (eco.tcl) balances the port registers' clocks, repairs slew and hold on
# the extracted wires and routes the changed nets again; the final layout is its database
ECO_PORT_BALANCE = 1
FINAL_SOURCE = 8_1_eco.odb
