# Skimmer-CAL top clock trunks

# The flow sources this inside a procedure; these names are shared with the procedures below.
global trunk_cell spacing spine_high scan_net

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set spacing $::env(CLOCK_REPEATER_SPACING)

# Find the spine between the two rows of partitions
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set partitions {}
set spine_low 0.0
set spine_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "chain_group"} continue
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < $centre_y} {
    set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
  }
}
puts "clock trunks: spine from $spine_low to $spine_high um, centre $centre_x $centre_y"

# Return the cell that both a clock port and scan_clk reach
set scan_net [clock_port_net scan_clk]
proc clock_mux {clock} {
  foreach pin [[clock_port_net $clock] getITerms] {
    foreach other [[$pin getInst] getITerms] {
      if {[$other getNet] eq $::scan_net} { return [$pin getInst] }
    }
  }
  utl::error FLW 945 "clock trunks: no cell takes both $clock and scan_clk"
}

# Return a port's position in microns
proc port_point {name} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffer a port's wire to a point with repeaters
# Repeaters go in from the far end back towards the port, each taking the loads of the net, so
# the chain runs port, first, ..., last. A port on the north edge enters the spine down a
# channel, where no row lies, so its first repeater stands at the spine's north edge.
proc repeat_port {name x y label} {
  lassign [port_point $name] port_x port_y
  set net [clock_port_net $name]
  set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set count [expr {max(1, int(round($length / $::spacing)))}]
  set points {}
  for {set index [expr {$count - 1}]} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / $count}]
    lappend points [list [expr {$port_x + ($x - $port_x) * $share}] [expr {$port_y + ($y - $port_y) * $share}]]
  }
  if {$port_y > $::spine_high} {
    lappend points [list $port_x [expr {$::spine_high - 2.0}]]
  }
  set index 0
  foreach point $points {
    lassign $point point_x point_y
    set inst [clock_buffer_net $net $::trunk_cell ${label}_repeater$index {*}[list $point_x [expr {min($point_y, $::spine_high - 2.0)}]]]
    clock_trunk_rule [clock_output_net $inst]
    incr index
  }
  clock_trunk_rule $net
  puts "clock trunks: $name reaches $label through [llength $points] repeaters over [format %.0f $length] um"
}

# Find the muxes before scan_clk is buffered
foreach clock {core_clk smp_clk fb_clk pclk} {
  set mux($clock) [clock_mux $clock]
}

# scan_clk: one buffer at the spine centre drives all four muxes
set scan_loads [lmap iterm [$scan_net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
clock_buffer_loads $scan_loads $trunk_cell scan_clk_centre $centre_x $centre_y
repeat_port scan_clk $centre_x $centre_y scan_clk

# Functional clocks: repeaters from the port to the mux, and a root buffer after it
# The muxes take the SLVT variant of their cell, like the rest of the trunk.
foreach clock {core_clk smp_clk fb_clk pclk} {
  set master [[$mux($clock) getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL fast
  $mux($clock) swapMaster [[ord::get_db] findMaster $fast]
  lassign [clock_iterm_point [lindex [$mux($clock) getITerms] 0]] mux_x mux_y
  repeat_port $clock $mux_x $mux_y $clock
  set root($clock) [clock_buffer_net [clock_output_net $mux($clock)] $trunk_cell ${clock}_root $mux_x $mux_y]
}

# Leaves of fb_clk and pclk below the root: a port register bank on a leaf of its own, the rest
# of the registers on another
foreach clock {fb_clk pclk} {
  set banks [dict create]
  foreach iterm [[clock_output_net $root($clock)] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set group [$inst getGroup]
    dict lappend banks [expr {$group eq "NULL" ? "" : [$group getName]}] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  lassign [clock_iterm_point [lindex [$root($clock) getITerms] 0]] root_x root_y
  dict for {bank sinks} $banks {
    set label [expr {$bank eq "" ? "${clock}_leaf" : "${clock}_bank_${bank}"}]
    clock_buffer_loads $sinks $trunk_cell $label $root_x $root_y
    puts "clock trunks: $clock leaf with [llength $sinks] sinks[expr {$bank eq "" ? "" : " in $bank"}]"
  }
}

# H-tree of core_clk and smp_clk from the root to the partition pins
# The partitions stand in columns, one above and one below the spine, with their clock pins on
# the spine's edges. Each column gets a tap buffer on the spine's centre line that drives the
# two pins and, through a buffer of its own, the top's registers nearest that column. Each half
# of the spine gets a branch buffer between its two columns, reached from the root through a
# repeater halfway. Both clocks get the same cells at the same places.
foreach clock {core_clk smp_clk} {
  set net [clock_output_net $root($clock)]
  set columns [dict create]
  set top_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[[$inst getMaster] getName] eq "chain_group"} {
      lassign [clock_iterm_point $iterm] x y
      dict lappend columns [expr {round($x)}] $pin
    } else {
      lassign [clock_iterm_point $iterm] x y
      set group [$inst getGroup]
      set bank [expr {$group eq "NULL" ? "" : [$group getName]}]
      lappend top_loads [list $x $pin $bank]
    }
  }
  set column_x [lsort -real [dict keys $columns]]
  if {[llength $column_x] != 4} {
    utl::error FLW 946 "clock trunks: $clock reaches [llength $column_x] columns of partitions, not 4"
  }

  # top registers go to the nearest column, and each port register bank to a branch of its own
  set nearest [dict create]
  set banks [dict create]
  foreach load $top_loads {
    lassign $load load_x pin bank
    if {$bank ne ""} {
      dict lappend banks $bank [list $load_x $pin]
      continue
    }
    set best [lindex $column_x 0]
    foreach x $column_x {
      if {abs($x - $load_x) < abs($best - $load_x)} { set best $x }
    }
    dict lappend nearest $best $pin
  }
  set taps {}
  foreach x $column_x {
    set column_pins [dict get $columns $x]
    set sinks [expr {[dict exists $nearest $x] ? [dict get $nearest $x] : {}}]
    if {[llength $sinks]} {
      set leaf [clock_buffer_loads $sinks $trunk_cell ${clock}_leaf $x $centre_y]
      set segment [clock_buffer_loads [list [get_pins [$leaf getName]/A]] $trunk_cell ${clock}_segment $x $centre_y]
      lappend column_pins [get_pins [$segment getName]/A]
    }
    set tap [clock_buffer_loads $column_pins $trunk_cell ${clock}_tap $x $centre_y]
    clock_trunk_rule [clock_output_net $tap]
    lappend taps $x $tap
    puts "clock trunks: $clock column at [format %.1f $x] um, [llength [dict get $columns $x]] partition pins, [llength $sinks] top sinks"
  }

  # Port register banks: a leaf at the bank, fed from a segment beside the root through a
  # repeater halfway, two stages shorter than a column's path so that pads can set the bank early
  lassign [clock_iterm_point [lindex [$root($clock) getITerms] 0]] root_x root_y
  dict for {bank loads} $banks {
    set sinks [lmap load $loads { lindex $load 1 }]
    set bank_x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
    set leaf [clock_buffer_loads $sinks $trunk_cell ${clock}_bank_${bank} $bank_x $centre_y]
    set repeater [clock_buffer_loads [list [get_pins [$leaf getName]/A]] $trunk_cell ${clock}_feed [expr {($bank_x + $root_x) / 2.0}] $centre_y]
    set segment [clock_buffer_loads [list [get_pins [$repeater getName]/A]] $trunk_cell ${clock}_segment $root_x $root_y]
    clock_trunk_rule [clock_output_net $repeater]
    clock_trunk_rule [clock_output_net $segment]
    puts "clock trunks: $clock bank $bank at [format %.1f $bank_x] um, [llength $sinks] sinks"
  }

  # branches and the repeaters halfway to them
  foreach side {west east} {
    set pair [expr {$side eq "west" ? [lrange $taps 0 3] : [lrange $taps 4 7]}]
    lassign $pair x1 tap1 x2 tap2
    set branch_x [expr {($x1 + $x2) / 2.0}]
    set branch [clock_buffer_loads [list [get_pins [$tap1 getName]/A] [get_pins [$tap2 getName]/A]] $trunk_cell ${clock}_branch $branch_x $centre_y]
    clock_trunk_rule [clock_output_net $branch]
    set middle [clock_buffer_loads [list [get_pins [$branch getName]/A]] $trunk_cell ${clock}_middle [expr {($branch_x + $centre_x) / 2.0}] $centre_y]
    clock_trunk_rule [clock_output_net $middle]
  }
  clock_trunk_rule $net
}

# Fix the structure's cells in place
clock_fix_cells
