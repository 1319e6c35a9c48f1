# Placed timing, cells and placement of the top

namespace eval report_placed {
  proc run {} {
    set folder $::env(REPORTS_DIR)
    puts "placed reports into $folder"

    # Time the placement at the slow corner
    estimate_parasitics -placement
    report_wns -digits 1 > $folder/placed_wns.txt
    report_tns -digits 1 >> $folder/placed_wns.txt
    report_checks -path_delay max -group_path_count 1 -format end >> $folder/placed_wns.txt
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $folder/placed_paths.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $folder/placed_worst.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/placed_electrical.txt

    # Count cells by Vt, leaving out taps
    set block [ord::get_db_block]
    set counts [dict create]
    set total 0
    set registers 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
      }
      set name [$master getName]
      incr total
      if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
      }
      if {[regexp {^(DFF|SDF)} $name]} {
        incr registers
      }
    }
    set report [open $folder/placed_cells.txt w]
    puts $report "cells $total"
    puts $report "registers $registers"
    dict for {flavour count} $counts {
      puts $report [format "Vt %s %d %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    close $report
    report_design_area >> $folder/placed_cells.txt

    # Show where each unit's registers landed, by the mean and range of their x
    set scale [$block getDbUnitsPerMicron]
    set spread [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      set unit [lindex [split [$inst getName] .] 0]
      if {[regexp {^u_pass_through} $unit]} {
        set unit [lindex [split [$inst getName] {[}] 0]
      }
      dict lappend spread $unit [expr {[lindex [$inst getLocation] 0] / double($scale)}]
    }
    set report [open $folder/placed_units.txt w]
    puts $report "unit registers mean_x_um min_x_um max_x_um"
    dict for {unit xs} $spread {
      set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      puts $report [format "%s %d %.1f %.1f %.1f" $unit [llength $xs] $mean \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    close $report
  }
}

report_placed::run
