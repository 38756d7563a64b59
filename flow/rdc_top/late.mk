# the top's global route repairs slew and capacitance to a margin (global_route.tcl)
GROUTE_TCL = $(FLOW_DIR)/rdc_top/global_route.tcl
# the routed top's ECO (eco.tcl, make rdc_top-eco) balances the port registers' clocks, repairs
# slew and hold on the extracted wires and routes the changed nets again. Its first run had not
# finished detailed routing (run Routed ECO of the top), so the final layout is still the routed
# one with threshold swaps; FINAL_SOURCE = 8_1_eco.odb makes it the ECO's.
ECO_PORT_BALANCE = 1
