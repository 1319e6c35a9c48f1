# Timing repair after the clock tree

# Load the tree at every corner
# The tree is built with the slow corner alone, because with several corners loaded the tree
# builder balanced the top against a partition latency that no corner has. Repair then sees all
# three corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Read both modes' constraints with the tree in place
# Port budgets count from the mean clock arrival at the port registers, which the SDC can only
# find once the tree exists. Shift is timed beside the functional mode, with scan_en left free
# so that scan paths and gated registers are timed, and each corner gets a scene of it.
# The shift scenes exist before the shift SDC is read, because its port delays are found from
# the clock arrivals at each scene.
set ::clock_tree_built 1
read_sdc -mode func $::env(LEVEL_SDC)
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env(${corner}_LIB_FILES)
}
set ::env(SCAN_EN_FREE) 1
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Time the ports against each corner's own reference register too
if {[info exists ::env(PORT_GROUPS)]} {
  source [file join [file dirname [info script]] clock_cells.tcl]
  source [file join [file dirname [info script]] port_references.tcl]
  add_port_references
}

# Order the scan chains by leaf clock net, and buffer the ports that earlier repairs left bare
source $::env(SCAN_REORDER_TCL)
source $::env(BARE_PORTS_TCL)
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at every corner, in both modes
# Hold repair alone may use the delay cells, which give a port path its few tens of ps in one
# cell. Every other step keeps them barred, since as buffers they are slow and small.
repair_timing_helper -setup
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement

# Keep the hold buffers of both modes
# Later repairs time the functional mode alone and would take out the buffers that only shift
# needs, so every hold buffer is marked untouchable.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "repair after tree: $kept hold buffers kept from later repairs"

# Report slack, skew and insertion delay of the tree
set folder $::env(REPORTS_DIR)
report_wns -digits 1 > $folder/cts_wns.txt
report_tns -digits 1 >> $folder/cts_wns.txt
report_worst_slack -min -digits 1 >> $folder/cts_wns.txt
report_clock_skew -digits 1 > $folder/cts_skew.txt
report_clock_latency -digits 1 >> $folder/cts_skew.txt
report_checks -path_delay min -group_path_count 10 -format summary > $folder/cts_hold.txt

# Write the functional constraints with the database
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
