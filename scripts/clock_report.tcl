# Clock insertion delay and skew at one corner

source [file join [file dirname [info script]] flat_load.tcl]

set report [open $::env(REPORT) w]
puts $report "clock report"
puts $report "level $::env(LEVEL)"
puts $report "mode $::env(MODE)"
puts $report "corner $::env(CORNER)"
puts $report "copies [llength $copies] $copies"

# Return the rising-edge arrivals at a pin as a list of clock, early and late
proc rising_arrivals {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend found $clock $early $late
  }
  return $found
}

# Measure every clock at each register and SRAM clock pin
# The skew is taken between arrivals midway between early and late, which leaves the derates
# out as the SDC's port budgets do. The insertion delay is the latest late arrival.
if {$::env(MODE) eq "func"} {
  set in_copy_of [dict create]
  foreach copy $copies {
    dict set in_copy_of $copy 1
  }
  set stats [dict create]
  set unclocked 0
  set sinks 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    incr sinks
    set arrivals [rising_arrivals $pin]
    if {![llength $arrivals]} {
      incr unclocked
      continue
    }
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    set groups [list all]
    if {[llength $copies]} {
      lappend groups [expr {[dict exists $in_copy_of $head] ? $head : "top"}]
    }
    foreach {clock early late} $arrivals {
      set middle [expr {($early + $late) / 2.0}]
      foreach group $groups {
        set key [list $clock $group]
        if {![dict exists $stats $key]} {
          dict set stats $key [list 0 $late $name $middle $name $middle $name 0.0]
        }
        lassign [dict get $stats $key] count latest latest_pin lowest lowest_pin highest highest_pin total
        incr count
        if {$late > $latest} { set latest $late; set latest_pin $name }
        if {$middle < $lowest} { set lowest $middle; set lowest_pin $name }
        if {$middle > $highest} { set highest $middle; set highest_pin $name }
        set total [expr {$total + $middle}]
        dict set stats $key [list $count $latest $latest_pin $lowest $lowest_pin $highest $highest_pin $total]
      }
    }
  }

  puts $report "sinks $sinks"
  puts $report "unclocked $unclocked"
  puts $report "== latency"
  puts $report "clock group sinks insertion_ps skew_ps earliest_ps latest_ps mean_ps latest_late_sink earliest_sink latest_sink"
  foreach key [lsort [dict keys $stats]] {
    lassign $key clock group
    lassign [dict get $stats $key] count latest latest_pin lowest lowest_pin highest highest_pin total
    puts $report [format "%s %s %d %.2f %.2f %.2f %.2f %.2f %s %s %s" $clock $group $count $latest \
                    [expr {$highest - $lowest}] $lowest $highest [expr {$total / $count}] $latest_pin $lowest_pin $highest_pin]
  }
}

# Compare each copy's two clock pins in shift
# The timer gives a hierarchical pin the arrival at its net's driver, without the wire, so each
# pin is measured at the cells that it drives inside the copy.
if {$::env(MODE) eq "shift"} {
  puts $report "== shift pins"
  puts $report "copy core_clk_ps smp_clk_ps difference_ps"
  foreach copy $copies {
    set means {}
    foreach port {core_clk smp_clk} {
      set total 0.0
      set count 0
      foreach pin [get_pins -of_objects [get_nets $copy/$port]] {
        if {[get_property $pin direction] ne "input" || ![string match $copy/* [get_full_name $pin]]} continue
        foreach {clock early late} [rising_arrivals $pin] {
          set total [expr {$total + ($early + $late) / 2.0}]
          incr count
        }
      }
      lappend means [expr {$count ? $total / $count : "missing"}]
    }
    lassign $means core smp
    if {[string is double $core] && [string is double $smp]} {
      puts $report [format "%s %.2f %.2f %.2f" $copy $core $smp [expr {$core - $smp}]]
    } else {
      puts $report "$copy $core $smp missing"
    }
  }
}

# Sort the registers and SRAMs into the four trees in shift
# The test clock drives every tree here, so the timer names one clock. Each sink goes to the tree
# of the functional clock port that reaches it through its clock mux, followed forward through
# buffers, inverters, clock gates, the mux and the partition pins.
proc tree_of_port {port} {
  set sinks [dict create]
  set seen [dict create]
  set nets [get_nets -of_objects [get_ports $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[get_property $pin is_hierarchical]} {
          lappend next [get_nets $name]
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || (![get_property $pin is_register_clock] && ![get_property $cell is_memory]
                                                   && ![get_property $cell is_sequential])} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set outputs [get_nets -quiet -of_objects $output]
            if {$outputs ne ""} { lappend next $outputs }
          }
        } elseif {[get_property $pin is_register_clock] || [get_property $cell is_memory]} {
          dict set sinks [get_full_name $cell] [list $cell $pin]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Return the arrival midway between early and late at a clock pin, or an empty string
proc middle_arrival {pin} {
  foreach {clock early late} [rising_arrivals $pin] {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

if {$::env(MODE) eq "shift"} {
  set trees {core_clk smp_clk fb_clk pclk}
  set tree_of [dict create]
  set objects_of [dict create]
  puts $report "== shift trees"
  puts $report "tree sinks shared"
  foreach tree $trees {
    set sinks [tree_of_port $tree]
    set shared 0
    dict for {cell objects} $sinks {
      if {[dict exists $tree_of $cell]} {
        incr shared
        dict set tree_of $cell shared
      } else {
        dict set tree_of $cell $tree
      }
      dict set objects_of $cell $objects
    }
    puts $report "$tree [dict size $sinks] $shared"
  }
  flush $report

  # Compare launch and capture clocks at every crossing between two trees
  # Each endpoint in another tree is taken once, with its worst hold path, and the clock
  # arrivals are taken at both registers' clock pins midway between early and late.
  set limit 50000
  set arrival [dict create]
  puts $report "== shift crossings"
  puts $report "launch capture endpoints difference_ps launch_ps capture_ps launch_sink capture_sink"
  foreach launch $trees {
    set starts {}
    set ends {}
    dict for {cell tree} $tree_of {
      if {$tree eq $launch} {
        lappend starts [lindex [dict get $objects_of $cell] 0]
      } elseif {$tree ne "shared"} {
        lappend ends [lindex [dict get $objects_of $cell] 0]
      }
    }
    set endpoints [dict create]
    set worst [dict create]
    if {[llength $starts] && [llength $ends]} {
      with_output_to_variable text {
        report_checks -path_delay min -from $starts -to $ends -group_path_count $limit \
          -endpoint_path_count 1 -unique_paths_to_endpoint -format summary -digits 2 -no_line_splits
      }
      set rows 0
      foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/[^/\s]+ \(\S+\)\s+(\S+)/[^/\s]+ \(\S+\)\s+-?[0-9.]+$} $line -> start end]} continue
        incr rows
        if {![dict exists $tree_of $start] || ![dict exists $tree_of $end]} continue
        foreach cell [list $start $end] {
          if {![dict exists $arrival $cell]} {
            dict set arrival $cell [middle_arrival [lindex [dict get $objects_of $cell] 1]]
          }
        }
        set launch_time [dict get $arrival $start]
        set capture_time [dict get $arrival $end]
        if {$launch_time eq "" || $capture_time eq ""} continue
        set capture [dict get $tree_of $end]
        set difference [expr {$capture_time - $launch_time}]
        dict incr endpoints $capture
        if {![dict exists $worst $capture] || abs($difference) > abs([lindex [dict get $worst $capture] 0])} {
          dict set worst $capture [list $difference $launch_time $capture_time $start $end]
        }
      }
      if {$rows >= $limit} {
        puts $report "# $launch: $limit endpoints or more, the rest not compared"
      }
    }
    foreach capture $trees {
      if {$capture eq $launch} continue
      if {[dict exists $worst $capture]} {
        lassign [dict get $worst $capture] difference launch_time capture_time start end
        puts $report [format "%s %s %d %.2f %.2f %.2f %s %s" $launch $capture [dict get $endpoints $capture] $difference \
                        $launch_time $capture_time [get_full_name [lindex [dict get $objects_of $start] 1]] \
                        [get_full_name [lindex [dict get $objects_of $end] 1]]]
      } else {
        puts $report "$launch $capture 0 - - - - -"
      }
    }
    flush $report
  }
}

puts $report "== end of report"
close $report
puts "clock report of $::env(LEVEL), $::env(MODE) at $::env(CORNER), written to $::env(REPORT)"
