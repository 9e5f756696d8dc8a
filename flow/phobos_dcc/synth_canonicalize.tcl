# Top synthesis: slice instances without parameters

# The slices keep the default NUM_PLANES, but the front end writes it on
# each black-box instance, which the netlist reader of OpenROAD rejects.
setparam -unset NUM_PLANES t:dcc_slice
