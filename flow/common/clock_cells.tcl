# Clock structure helpers

# Return the net of a port
proc clock_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "clock structure: no port $name"
  }
  return [$bterm getNet]
}

# Return the output net of an instance
proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  utl::error FLW 942 "clock structure: [$inst getName] has no output net"
}

# Return a point snapped to the nearest row and site, clear of macros and their halos
# Trunk cells must sit where a row exists, or legalization carries them far off their line.
proc clock_free_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  if {![info exists ::clock_macro_boxes]} {
    set ::clock_macro_boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::clock_macro_boxes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
        [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set site [[$row getSite] getWidth]
    set row_x [expr {max([$box xMin], min([$box xMax] - 20 * $site, $px))}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($row_x - $px) + abs($row_y + [$box dy] / 2 - $py)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set blocked 0
    foreach macro $::clock_macro_boxes {
      lassign $macro x1 y1 x2 y2
      if {$row_x >= $x1 && $row_x <= $x2 && $row_y >= $y1 && $row_y <= $y2} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set best [list [expr {$row_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 943 "clock structure: no row near $x $y"
  }
  return $best
}

# Put a buffer after a net's driver at a point, and return the instance
proc clock_buffer_net {net cell name x y} {
  set point [clock_free_point $x $y]
  set inst [insert_buffer -net [$net getName] -buffer_cell $cell -location $point -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_name $inst]]
  $inst setPlacementStatus PLACED
  lappend ::clock_structure_cells $inst
  return $inst
}

# Put a buffer before given load pins at a point, and return the instance
proc clock_buffer_loads {pins cell name x y} {
  set point [clock_free_point $x $y]
  set names [lmap pin $pins { get_full_name $pin }]
  set inst [insert_buffer -load_pins $names -buffer_cell $cell -location $point -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
  set inst [[ord::get_db_block] findInst [get_name $inst]]
  $inst setPlacementStatus PLACED
  lappend ::clock_structure_cells $inst
  return $inst
}

# Return the centre of an instance's pin in microns
proc clock_iterm_point {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Give a trunk net the double-width, double-spacing rule, and keep the tree builder off it
proc clock_trunk_rule {net} {
  if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width *2 -spacing *2
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}

# Return the rising-edge arrival at a pin midway between early and late, or "" if none
proc clock_arrival {pin {clock ""} {scene ""}} {
  if {$scene eq ""} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
  } else {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  }
  foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    if {$clock eq "" || $name eq $clock} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Return the mean rising-edge arrival over a clock's register and SRAM clock pins, optionally
# only those whose instance name matches a pattern
proc clock_mean_arrival {clock {pattern *} {scene ""}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match $pattern [get_full_name $pin]]} continue
    set arrival [clock_arrival $pin $clock $scene]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 944 "clock structure: no register of $clock matches $pattern"
  }
  return [expr {$sum / $count}]
}

# Put a delay buffer in front of an instance's clock input, beside it, and return the new instance
proc clock_pad_before {inst cell name} {
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
  }
  lassign [clock_iterm_point $input] x y
  set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]

  # open a kept trunk net for the pad, and keep both halves after it
  set net [$input getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set pad [clock_buffer_loads $pin $cell $name $x $y]
  if {$kept} {
    $net setDoNotTouch 1
    [clock_output_net $pad] setDoNotTouch 1
  }
  return $pad
}

# Legalize the cells of the clock structure, then fix them in place
# Fixed, they keep their places through the tree builder and the repairs; several can ask for
# one spot, so they are legalized with the rest first.
proc clock_fix_cells {} {
  detailed_placement
  foreach inst $::clock_structure_cells {
    $inst setPlacementStatus FIRM
  }
  puts "clock structure: [llength $::clock_structure_cells] cells fixed in place"
}
