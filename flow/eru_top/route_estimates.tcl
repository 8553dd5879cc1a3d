# Wire estimates of the top on its global routes (runs: Top: the trunk's wire estimates against sign-off's extraction)

# The global route's estimate takes each layer's value per micron of guide. It prices the
# trunk's M4 above sign-off's extraction and its M7 below it, so their capacitances are
# set where sign-off's figure is lower for three in four of the trunk's nets. M6 is
# priced near sign-off already.
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.140
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.168
