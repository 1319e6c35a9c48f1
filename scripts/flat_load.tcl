# Flat design at one corner

# Read the corner's cell views and the layouts' cells
foreach file $::env(LIBERTY) {
  read_liberty $file
}
foreach file $::env(LEFS) {
  read_lef $file
}

# Link the top with the partition's routed netlist in every copy
foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design -hier $::env(TOP)
set copies $::env(COPIES)

# Read the top's parasitics, then each copy's from the partition's own file
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}

# Read the mode's constraints behind the clock trees
# The parasitics come first, because the SDC picks its port reference registers from the
# clock arrivals that it sees while it is read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
