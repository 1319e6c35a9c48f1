# Read-back of the top's views

set cell_name $::env(READBACK_CELL)
set corners $::env(READBACK_CORNERS)
set report [open $::env(READBACK_REPORT) w]

# Write one line to the report and the log
proc note {line} {
  puts $::report $line
  puts $line
}

note "read-back of $cell_name"
note "lef $::env(READBACK_LEF)"

# Read the abstract and one timing view per corner
foreach file $::env(READBACK_TECH_LEF) {
  read_lef $file
}
read_lef $::env(READBACK_LEF)
define_corners {*}$corners
foreach corner $corners {
  set file $::env(READBACK_LIB_$corner)
  note "liberty $corner $file"
  read_liberty -corner $corner $file
}

# Pins and arcs of each timing view
note ""
note "== timing views"
note "corner pins inputs outputs clock_tree_paths arc_sets"
foreach corner $corners {
  set library [lindex [get_libs *_$corner] 0]
  set cell [get_lib_cells [get_name $library]/$cell_name]
  set bits($corner) {}
  set counts [dict create input 0 output 0]
  foreach port [get_lib_pins [get_name $library]/$cell_name/*] {
    set direction [get_property $port direction]
    set members [list [get_name $port]]
    if {[$port is_bus]} {
      set members {}
      set iterator [$port member_iterator]
      while {[$iterator has_next]} {
        lappend members [[$iterator next] name]
      }
      $iterator finish
    }
    foreach member $members {
      lappend bits($corner) $member
      dict incr counts $direction
    }
  }
  set roles [dict create]
  set tree_paths 0
  set arc_sets [$cell timing_arc_sets]
  foreach arc_set $arc_sets {
    set role [$arc_set role]
    dict incr roles $role
    if {[string match "*clock tree path" $role]} {
      incr tree_paths
      lappend tree_clocks($corner) [[$arc_set to] name]
    }
  }
  note "$corner [llength $bits($corner)] [dict get $counts input] [dict get $counts output] $tree_paths [llength $arc_sets]"
  foreach role [lsort [dict keys $roles]] {
    note "  $corner arcs \"$role\" [dict get $roles $role]"
  }
}

# Link a chip that holds one copy on its clock ports
set clocks [lsort -unique $tree_clocks([lindex $corners 0])]
set wrapper $::env(READBACK_WORK)/chip.v
set handle [open $wrapper w]
puts $handle "module chip ([join $clocks {, }]);"
foreach clock $clocks {
  puts $handle "  input $clock;"
}
set connections {}
foreach clock $clocks {
  lappend connections ".$clock\($clock\)"
}
puts $handle "  $cell_name u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design chip

# Place the copy in the placer's database
set block [ord::get_db_block]
set instance [$block findInst u_block]
set master [$instance getMaster]
$instance setOrigin 0 0
$instance setPlacementStatus PLACED
set unit [[$block getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note ""
note "== abstract"
note "outline [format %.3f [expr {double($width) / $unit}]] x [format %.3f [expr {double($height) / $unit}]] um, class [$master getType], placed at [$instance getOrigin]"

# Sort the pins by edge
set lef_bits {}
set edges [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    set layers [dict create]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    set shapes {}
    dict for {layer count} $layers {
      lappend shapes "$layer $count"
    }
    note "supply $name [$mterm getIoType] shapes: [join $shapes {, }]"
    continue
  }
  lappend lef_bits $name
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set edge west
    set along $y
  } elseif {[$box xMax] == $width} {
    set edge east
    set along $y
  } elseif {[$box yMax] == $height} {
    set edge north
    set along $x
  } elseif {[$box yMin] == 0} {
    set edge south
    set along $x
  } else {
    set edge inside
    set along $x
  }
  dict lappend edges $edge [list $name $layer $along]
  set position($name) "$edge $layer [format %.3f [expr {double($x) / $unit}]] [format %.3f [expr {double($y) / $unit}]]"
}

note "edge pins layers from_um to_um"
dict for {edge pins} $edges {
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set places [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  note "$edge [llength $pins] [join $layers ,] [format %.3f [expr {double([lindex $places 0]) / $unit}]] [format %.3f [expr {double([lindex $places end]) / $unit}]]"
}
note "clock and reset ports: edge layer x_um y_um"
foreach name [lsort [array names position]] {
  if {[regexp {clk$|rst_n$|^presetn$|^test_mode$|^scan_en$} $name]} {
    note "  $name $position($name)"
  }
}
set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
note "obstructions on [join $obstructions {, }]"

# Compare the pins of the abstract and of the views
foreach corner $corners {
  set only_lib [llength [lmap bit $bits($corner) {if {$bit in $lef_bits} continue; set bit}]]
  set only_lef [llength [lmap bit $lef_bits {if {$bit in $bits($corner)} continue; set bit}]]
  note "pins of the $corner view missing from the abstract: $only_lib, pins of the abstract missing from the view: $only_lef"
}

# Latency from each clock port to the registers, as the timer sees it through the views
note ""
note "== clock latency inside the block, ps (source latency 0)"
note "corner clock min max"
# Give every clock one period, since only the latency is read
foreach clock $clocks {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  set file $::env(READBACK_WORK)/latency_$corner.txt
  report_clock_latency -include_internal_latency -corner $corner -digits 1 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach clock $clocks {
    if {[regexp "Clock $clock\\s.*?rise -> rise.*?\\n\\s*(\\S+)\\s+(\\S+) latency\\n" $text -> early late]} {
      note "$corner $clock $early $late"
    } else {
      note "$corner $clock unread"
    }
  }
}
close $report
puts "read-back written: $::env(READBACK_REPORT)"
