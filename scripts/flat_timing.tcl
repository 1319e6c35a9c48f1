# Flat timing of one mode at one corner

source [file join [file dirname [info script]] flat_load.tcl]

set report [open $::env(REPORT) w]
puts $report "flat timing"
puts $report "level $::env(LEVEL)"
puts $report "mode $::env(MODE)"
puts $report "corner $::env(CORNER)"
puts $report "copies [llength $copies] $copies"

# Write what a block of commands prints under a heading
proc section {title commands} {
  uplevel #0 [list with_output_to_variable ::section_text $commands]
  puts $::report "== $title"
  puts -nonewline $::report $::section_text
  flush $::report
}

# List the register that each clock's port budgets count from
# A reference from the top's own run is taken as given, any other is asked of the SDC helper
# again on the flat design.
puts $report "== port references"
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  if {[info exists ::port_reference($clock)]} {
    set pins [get_pins -quiet $::port_reference($clock)]
    set name [expr {[llength $pins] == 1 ? [get_full_name $pins] : $::port_reference($clock)}]
    set origin [expr {[llength $pins] == 1 ? "top_run" : "missing"}]
  } elseif {[catch { at_mean_arrival $clock } words] || [lsearch -exact $words -reference_pin] < 0} {
    set name none
    set origin missing
  } else {
    set name [get_full_name [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]]
    set origin flat_mean
  }
  puts $report [list $clock $name $origin]
}

# Check the annotation and the clocks
puts $report "== parasitic files"
puts $report "$::env(TOP) $::env(SPEF)"
foreach copy $copies {
  puts $report "$copy $::env(PARTITION_SPEF)"
}
section parasitics {
  report_parasitic_annotation
}

# List the drivers without parasitics whose nets have loads
# Unloaded outputs and tie cells are left out, since they time nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loaded $name
      break
    }
  }
}
puts $report "unannotated drivers with loads [llength $loaded]"
foreach name [lrange $loaded 0 19] {
  puts $report "  $name"
}
section "clock setup" {
  check_setup -no_clock -multiple_clock -generated_clocks -loops
}

# Report worst and total slack, then the worst paths
section summary {
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
}
section "setup paths" {
  report_checks -path_delay max -group_path_count 20 -format summary -digits 2 -no_line_splits
}
section "hold paths" {
  report_checks -path_delay min -group_path_count 20 -format summary -digits 2 -no_line_splits
}
section "worst setup path" {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2 -no_line_splits
}
section "worst hold path" {
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2 -no_line_splits
}

# Return the registers and SRAMs that a clock pin reaches through the tree's buffers,
# inverters and clock gates; prefix keeps the search inside one copy
proc tree_sinks {net_name prefix} {
  set sinks {}
  set nets [get_nets $net_name]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {$prefix ne "" && ![string match $prefix/* [get_full_name $pin]]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin is_register_clock] || [get_property $cell is_memory]} {
          lappend sinks $cell
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Report hold between each partition's two clock domains in shift
# Both clock pins carry the test clock here, so the timer sees one clock, and the registers
# of each domain are found by the tree that their pin feeds.
if {$::env(MODE) eq "shift"} {
  foreach copy [expr {[llength $copies] ? $copies : [list ""]}] {
    set prefix [expr {$copy eq "" ? "" : "$copy/"}]
    set smp [tree_sinks ${prefix}smp_clk $copy]
    set core [tree_sinks ${prefix}core_clk $copy]
    set name [expr {$copy eq "" ? $::env(LEVEL) : $copy}]
    if {![llength $smp] || ![llength $core]} {
      puts $report "== crossing $name, [llength $smp] to [llength $core] registers"
      continue
    }
    section "crossing $name smp_clk to core_clk, [llength $smp] to [llength $core] registers" {
      report_checks -path_delay min -from $smp -to $core -group_path_count 5 -format summary -digits 2 -no_line_splits
    }
    section "crossing $name core_clk to smp_clk, [llength $core] to [llength $smp] registers" {
      report_checks -path_delay min -from $core -to $smp -group_path_count 5 -format summary -digits 2 -no_line_splits
    }
  }
}

puts $report "== end of report"
close $report
puts "flat timing of $::env(LEVEL), $::env(MODE) at $::env(CORNER), written to $::env(REPORT)"
