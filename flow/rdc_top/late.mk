# the top's global route repairs slew and capacitance to a margin (global_route.tcl)
GROUTE_TCL = $(FLOW_DIR)/rdc_top/global_route.tcl
# the top's tree stage reads the port registers' definition too
CTS_INPUTS = $(PROJECT_ROOT)/scripts/port_registers.tcl
