# the routed bank's extraction puts 18 pins 1 to 41 ps over the 320 ps slew limit at SS, on long
# nets that the estimate at global route passed; the threshold stage swaps their drivers
VT_ECO_SLEW = 1
