# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943
export CLOCKGATE_CELL = ICGx1_ASAP7_75t_R
export CLOCKGATE_MIN_FLOPS = 4
# DFFHQx4 has no scan twin, so every register maps to a DFFHQN
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN*
export DONT_USE_CELLS = $(FLOW_DONT_USE)

# placement
export SETUP_MARGIN = 0
export MAX_UTILIZATION = 80
