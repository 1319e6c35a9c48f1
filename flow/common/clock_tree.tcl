# Clock structure ahead of the tree builder

# Estimate clock nets on M5, where the tree's trunks run
# The platform's estimate assumes 51 ohm/um for every clock wire; M5 has about 19.
set_wire_rc -clock -layer M5

# Build the level's trunks by script; the tree builder then builds below their taps
source [file join [file dirname [info script]] clock_cells.tcl]
source $::env(CLOCK_TRUNK_TCL)
