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
          dict set stats $key [list 0 $late $name $middle $name $middle $name]
        }
        lassign [dict get $stats $key] count latest latest_pin lowest lowest_pin highest highest_pin
        incr count
        if {$late > $latest} { set latest $late; set latest_pin $name }
        if {$middle < $lowest} { set lowest $middle; set lowest_pin $name }
        if {$middle > $highest} { set highest $middle; set highest_pin $name }
        dict set stats $key [list $count $latest $latest_pin $lowest $lowest_pin $highest $highest_pin]
      }
    }
  }

  puts $report "sinks $sinks"
  puts $report "unclocked $unclocked"
  puts $report "== latency"
  puts $report "clock group sinks insertion_ps skew_ps earliest_ps latest_ps latest_late_sink earliest_sink latest_sink"
  foreach key [lsort [dict keys $stats]] {
    lassign $key clock group
    lassign [dict get $stats $key] count latest latest_pin lowest lowest_pin highest highest_pin
    puts $report [format "%s %s %d %.2f %.2f %.2f %.2f %s %s %s" $clock $group $count $latest \
                    [expr {$highest - $lowest}] $lowest $highest $latest_pin $lowest_pin $highest_pin]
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

puts $report "== end of report"
close $report
puts "clock report of $::env(LEVEL), $::env(MODE) at $::env(CORNER), written to $::env(REPORT)"
