# Slack at the partition pins of the top

# Read the corner's cell views, the partition's timing view and the layouts' cells
foreach file $::env(LIBERTY) {
  read_liberty $file
}
foreach file $::env(LEFS) {
  read_lef $file
}

# Link the top with every partition copy as a macro
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# Read the mode's constraints behind the clock trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the worst setup and hold slack through each signal pin of every copy
# A pin that no constrained path reaches reads INF.
set report [open $::env(REPORT).new w]
puts $report "pin\tsetup_ps\thold_ps"
set count 0
foreach pin [lsort [lmap object [get_pins -of_objects [get_cells $::env(COPIES)]] {get_full_name $object}]] {
  set object [get_pins $pin]
  if {[get_property $object is_clock]} {
    continue
  }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  puts $report "$pin\t$setup\t$hold"
  incr count
}
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
puts "partition pin slack: $count pins of $::env(COPIES), $::env(MODE) at $::env(CORNER), written to $::env(REPORT)"
