# Port reference registers of the top alone

# Read the corner's cell views, the partition's timing view and the layouts' cells
foreach file $::env(LIBERTY) {
  read_liberty $file
}
foreach file $::env(LEFS) {
  read_lef $file
}

# Link the top with every partition copy as a macro, as the top's own run does
read_verilog $::env(NETLIST)
link_design $::env(TOP)

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# Read the mode's constraints behind the clock trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the register that the port budgets of each clock count from
set report [open $::env(REPORT) w]
puts $report "port references"
puts $report "level $::env(LEVEL)"
puts $report "mode $::env(MODE)"
puts $report "corner $::env(CORNER)"
puts $report "== references"
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    close $report
    error "port references: $clock reaches no register of the top, so it has no reference"
  }
  set pin [lindex $words [expr {$at + 1}]]
  puts $report [list $clock [get_full_name $pin]]
  puts "port reference of $clock: [get_full_name $pin]"
}
puts $report "== end of report"
close $report
puts "port references of $::env(LEVEL), $::env(MODE) at $::env(CORNER), written to $::env(REPORT)"
