# Clock wires before the tree

# Estimate clock nets on M5, where the tree's trunks run
# The platform's estimate assumes 51 ohm/um for every clock wire; M5 has about 19.
set_wire_rc -clock -layer M5
