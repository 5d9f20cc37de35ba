# Clock tree settings

# Price clock wires as M5, where the tree's trunks are routed
# The platform's single value (51 ohm/um) is nearly three times that of M5.
set_wire_rc -clock -layer M5
