# Clock wires at M5's resistance and capacitance
# The platform estimates clock wires at 51 ohm/um, closer to M2 than to the
# layers that the routed tree takes. The partition's scan_clk pin net read
# 78 ps at the fast corner with that estimate and 47 ps routed, so the hold
# repair after the tree padded for clock arrivals that the routed tree does
# not have (runs/hold_count_1.rst).
set_wire_rc -clock -layer M5
