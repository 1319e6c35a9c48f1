# chain_group clock trunks

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_cell $::env(CLOCK_TRUNK_CELL)

# Return the centre of a port's pin in microns
proc port_point {name} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the mean position of a net's loads
proc load_centre {net} {
  set dbu [[ord::get_db_block] getDefUnits]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Build each clock's trunk: a root buffer at the pin and a tap buffer where the tree starts
# core_clk taps at the core's centre. smp_clk reaches fewer registers, near the sample path, so
# its tap sits at their centre; both trunks then have the same two stages.
set taps {}
foreach {clock target} [list core_clk [list $centre_x $centre_y] smp_clk ""] {
  set net [clock_port_net $clock]
  if {$target eq ""} {
    set target [load_centre $net]
  }
  lassign [port_point $clock] pin_x pin_y
  set root [clock_buffer_net $net $trunk_cell ${clock}_root $pin_x $pin_y]
  set tap [clock_buffer_net [clock_output_net $root] $trunk_cell ${clock}_tap {*}$target]
  clock_trunk_rule $net
  clock_trunk_rule [clock_output_net $root]
  lappend taps [[clock_output_net $tap] getName]
  puts "clock trunk of $clock: root at [clock_free_point $pin_x $pin_y], tap at [clock_free_point {*}$target], tree from [lindex $taps end]"
}

# Fix the structure's cells in place
clock_fix_cells
