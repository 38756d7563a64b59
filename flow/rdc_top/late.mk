# the top's global route repairs slew and capacitance to a margin (global_route.tcl)
GROUTE_TCL = $(FLOW_DIR)/rdc_top/global_route.tcl
