# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Read both modes at every corner, as the final report does
# The shift scenes exist before the shift SDC is read, because its port delays are found from
# the clock arrivals at each scene. scan_en is left free in shift, as in the repair after the
# tree, so that the gated registers are timed and repaired there too.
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

# Read the extracted parasitics into every scene
# A file read for the functional corners alone leaves the shift scenes without wires.
proc read_parasitics {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
    read_spef -corner shift_$corner $file
  }
}
read_parasitics $results/6_final.spef

# Time the ports against each corner's own reference register too
if {[info exists ::env(PORT_GROUPS)]} {
  source [file join [file dirname [info script]] clock_cells.tcl]
  source [file join [file dirname [info script]] port_references.tcl]
  add_port_references
}

# Timing figures and reports
proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing_endpoints {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}

proc timing_line {} {
  format "setup %.1f ps at %d failing endpoints, hold %.1f ps at %d" \
    [worst_slack max] [failing_endpoints max] [worst_slack min] [failing_endpoints min]
}

proc write_timing_reports {folder} {
  report_wns -max -digits 1 > $folder/final_wns.txt
  report_tns -max -digits 1 >> $folder/final_wns.txt
  report_wns -min -digits 1 >> $folder/final_wns.txt
  report_tns -min -digits 1 >> $folder/final_wns.txt
  report_checks -path_delay max -group_path_count 5 -format end > $folder/final_paths.txt
  report_checks -path_delay min -group_path_count 5 -format end >> $folder/final_paths.txt
}

# Judge the routed timing
set before [timing_line]
puts "eco: before, $before"

# Pass a clean database through
# With nothing failing, the files of the final stage are copied unchanged.
if {[failing_endpoints max] == 0 && [failing_endpoints min] == 0} {
  write_timing_reports $reports
  foreach extension {odb def v spef sdc gds} {
    file copy -force $results/6_final.$extension $results/6_eco.$extension
  }
  file copy -force $reports/5_route_drc.rpt $reports/6_eco_drc.rpt
  set summary [open $reports/6_eco.txt w]
  puts $summary "eco: nothing to repair, $before"
  close $summary
  puts "eco: nothing to repair, final files copied"
  exit
}

# Cell and net records
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Repair, place and route in rounds
# Wires of new cells can come out longer than the repair estimated, so a round that leaves
# something failing after extraction is followed by another. A repair that gave up with
# endpoints still failing is not tried again, as it would meet the same limits.
remove_fillers
file copy -force $results/6_final.spef $results/6_eco.spef
file copy -force $reports/5_route_drc.rpt $reports/6_eco_drc.rpt
define_process_corner -ext_model_index 0 X
set added 0
set added_area 0.0
set routed_nets 0
set setup_given_up 0
set hold_given_up 0
set microns [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {

  # Record every cell and every net's connections
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  # Repair hold first and keep its buffers from the setup repair
  global_route -start_incremental
  if {[failing_endpoints min] > 0 && !$hold_given_up} {
    source $::env(ECO_HOLD_REPAIR_TCL)
    set hold_given_up [expr {[failing_endpoints min] > 0}]
    foreach inst [$block getInsts] {
      if {![dict exists $cells_before [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  if {[failing_endpoints max] > 0 && !$setup_given_up} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    set setup_given_up [expr {[failing_endpoints max] > 0}]
  }

  # Legalize new and changed cells only
  # Unchanged cells are locked, so the legalizer moves only what the repair added or resized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] == [cell_state $inst]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Find the changed cells and the nets whose pins changed or moved
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend changed $inst
      incr added
      set master [$inst getMaster]
      set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($microns) ** 2}]
    } elseif {[dict get $cells_before $name] != [cell_state $inst]} {
      lappend changed $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net]} {
      dict set touched $name $net
    }
  }

  # Take the signal nets of the cells beside each changed cell too
  # A new cell can leave an untouched pin next to it without access, which stops the router
  # (DRT-1231) long after it started. Clock nets keep their wires.
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  foreach inst $changed {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - 2 * $site_width}]
    set high [expr {[$box xMax] + 2 * $site_width}]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right neighbour
      if {$right < $low || $left > $high || $neighbour == $inst} {
        continue
      }
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "eco: round $round changed [llength $changed] cells, [dict size $touched] nets to route again"
  if {[llength $changed] == 0 && [dict size $touched] == 0} {
    global_route -end_incremental
    break
  }

  # Route the touched nets again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr routed_nets [dict size $touched]
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1

  # Extract the new wires and time them
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_eco.spef
  read_parasitics $results/6_eco.spef
  puts "eco: after round $round, [timing_line]"
  if {[failing_endpoints max] == 0 && [failing_endpoints min] == 0} {
    break
  }
}
check_antennas -report_file $reports/6_eco_antennas.log
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database, DEF, netlist and constraints
write_db $results/6_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_eco.def
write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
set_mode func
write_sdc -no_timestamp $results/6_eco.sdc

# Report the result
write_timing_reports $reports
set violations 0
set drc [open $reports/6_eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match -nocase "violation type*" [string trim $line]]} {
    incr violations
  }
}
close $drc
set result "eco: before, $before\neco: after, [timing_line]\n"
append result [format "eco: %d cells added (%.2f um2), %d nets routed again, %d routing violations" \
  $added $added_area $routed_nets $violations]
set summary [open $reports/6_eco.txt w]
puts $summary $result
close $summary
puts $result

# Stream the layout with the cells' and macros' GDS
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$results/6_eco.def -rd in_files=$::env(GDS_FILES) -rd seal_file= \
  -rd out_file=$results/6_eco.gds -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
