# Port budgets against each corner's own reference register

# The port budgets count from the register nearest the mean clock arrival. With every corner
# in one session that register is chosen over all of them, while sign-off reads one corner at
# a time and takes the register nearest that corner's mean, which can arrive some ps apart and
# tighten the ports' hold or setup. Each port group here gets its budgets a second time,
# against the register that each corner alone would choose, so that repairs meet both.

# Return the register clock pin nearest the mean arrival of a clock at a scene
proc corner_reference {clock scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set arrival [clock_arrival $pin $clock $scene]
    if {$arrival ne ""} {
      lappend arrivals [list $arrival $pin]
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
  set best [lindex $arrivals 0]
  foreach entry $arrivals {
    if {abs([lindex $entry 0] - $mean) < abs([lindex $best 0] - $mean)} {
      set best $entry
    }
  }
  return [lindex $best 1]
}

# Add the budgets of every group at every scene of its mode
# PORT_GROUPS lists mode, clock, input ports, their latest delay, output ports and theirs,
# six words a group; the earliest delay is 0 throughout, as in the SDCs.
proc add_port_references {} {
  set added 0
  foreach {mode clock inputs input_max outputs output_max} $::env(PORT_GROUPS) {
    set_mode $mode
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
      if {($mode eq "shift") != [string match shift_* $scene]} continue
      set reference [corner_reference $clock $scene]
      if {$reference eq ""} continue
      set input_ports [get_ports -quiet $inputs]
      set output_ports [get_ports -quiet $outputs]
      if {[llength $input_ports]} {
        set_input_delay -add_delay -min 0 -clock $clock -reference_pin $reference $input_ports
        set_input_delay -add_delay -max $input_max -clock $clock -reference_pin $reference $input_ports
      }
      if {[llength $output_ports]} {
        set_output_delay -add_delay -min 0 -clock $clock -reference_pin $reference $output_ports
        set_output_delay -add_delay -max $output_max -clock $clock -reference_pin $reference $output_ports
      }
      puts "port references: $mode $clock at $scene against [get_full_name $reference]"
      incr added
    }
  }
  puts "port references: $added added"
}
