# Partition views for the top: LEF and one Liberty view of one corner

# Read the routed partition at one corner
# Each corner's view is written in a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_db $::env(DATABASE)

# Read the functional constraints without the input drivers
# A driver on the clock port would be counted into every arc of the view.
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# Write the view
# write_timing_model adds the source latency, which the top gives itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name chain_group_$corner $::env(VIEW_LIB)

# Write each clock's mean latency from its pin to the registers and SRAMs
# The top balances its own registers against these.
source [file join [file dirname [info script]] ../common/clock_cells.tcl]
set latency [open $::env(VIEW_LATENCY) w]
foreach clock {core_clk smp_clk} {
  puts $latency "$clock [format %.1f [clock_mean_arrival $clock]]"
}
close $latency
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "views written for corner $corner"
