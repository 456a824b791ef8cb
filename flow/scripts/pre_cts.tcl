# The platform estimates clock wires at 51 ohm/um, about M2's figure. The tree
# is routed on M4 and up (MIN_CLK_ROUTING_LAYER), so the builder and the repair
# after it estimate clock wires with M5's resistance and capacitance instead.
set_wire_rc -clock -layer M5
