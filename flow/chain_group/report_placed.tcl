# Placed timing and cell reports

namespace eval report_placed {
  proc run {} {
    set folder $::env(REPORTS_DIR)
    puts "placed reports into $folder"

    # Time the placement at the slow corner
    estimate_parasitics -placement
    report_wns -digits 1 > $folder/placed_wns.txt
    report_tns -digits 1 >> $folder/placed_wns.txt
    foreach clock [all_clocks] {
      report_checks -path_delay max -to [all_registers -clock [get_name $clock]] -format end >> $folder/placed_wns.txt
    }
    file delete $folder/placed_paths.txt
    foreach clock [all_clocks] {
      report_checks -path_delay max -to [all_registers -clock [get_name $clock]] -group_path_count 40 -format summary >> $folder/placed_paths.txt
    }
    report_checks -path_delay max -to [all_outputs] -group_path_count 10 -format summary >> $folder/placed_paths.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $folder/placed_worst.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/placed_electrical.txt

    # Count cells by Vt and kind
    set counts [dict create]
    set flops 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set name [$master getName]
      incr total
      if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
      }
      if {[string match SDFH* $name]} { incr flops }
    }
    set report [open $folder/placed_cells.txt w]
    puts $report "cells $total"
    puts $report "scan flops $flops"
    dict for {flavour count} $counts {
      puts $report [format "Vt %s %d %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    close $report
    report_design_area >> $folder/placed_cells.txt
  }
}

report_placed::run
