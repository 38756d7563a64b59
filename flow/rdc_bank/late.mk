# long nets can pass slew on the global-route estimate and fail it once extracted, so the
# threshold stage also swaps the drivers of slew violations
VT_ECO_SLEW = 1
# slew and capacitance margins at global route
GROUTE_TCL = $(FLOW_DIR)/rdc_bank/global_route.tcl
# clock entry buffer beside the clock pin, put in before the branches are balanced
CTS_ENTRY_BUFFER = BUFx16f_ASAP7_75t_L
# the final layout is the routed ECO's (eco.tcl, eco_route.sh)
export FINAL_SOURCE = 8_1_eco.odb
