# Proposed wire estimates of the top for placement, the clock tree and the route's fallback, from run 17's correlation

# Every net
# Sign-off's extraction prices the top's nets 8% to 24% above the average of M4 to M7
# that the flow takes, the longer ones the more, so each direction gets 1.15 times its
# share of that average.
set_wire_rc -signal -h_resistance 1.6085E-02 -h_capacitance 0.21021 \
    -v_resistance 1.5916E-02 -v_capacitance 0.18321

# Trunk
# The trunk's wires run packed, most of them with a neighbour at the least spacing on
# both sides. Three in four stay under 0.22 fF/um on M4, M5 and M7 and under 0.28 on M6,
# where the return lanes also detour, and their mean resistance is 21.7, 20.7, 15.4 and
# 14.2 ohm/um.
# For a net held to its layers, the layout tool takes the direction's signal capacitance
# times the layer's value over the mean of that direction's routing layers (M2, M4 and M6,
# or M3, M5 and M7), so the capacitances below are weights that give the figures above.
# The clock tree's trunks take the layer values themselves, so M6 and M7 keep the
# platform's values and the weights are made up on M2 and M3, to which no trunk or clock
# net is held. Resistance is taken as given.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.08218
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.07326
set_layer_rc -layer M4 -resistance 2.17E-02 -capacitance 0.13840
set_layer_rc -layer M5 -resistance 2.07E-02 -capacitance 0.14703
set_layer_rc -layer M6 -resistance 1.54E-02 -capacitance 0.176146
set_layer_rc -layer M7 -resistance 1.42E-02 -capacitance 0.14703
