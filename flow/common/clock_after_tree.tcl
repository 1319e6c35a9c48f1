# Clock latency match after the tree

source [file join [file dirname [info script]] clock_cells.tcl]
source $::env(CLOCK_BALANCE_TCL)
