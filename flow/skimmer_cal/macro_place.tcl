# Macro placement and port register regions

# Place the partitions and feedback SRAMs
source $::env(FLOORPLAN_GENERATED)/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Confine the port registers to the ends of the spine
source $::env(FLOORPLAN_GENERATED)/regions.tcl
foreach group [[ord::get_db_block] getGroups] {
  puts "region [$group getName]: [llength [$group getInsts]] instances"
}

# Place the four clock muxes side by side at the spine centre
# Each functional clock reaches its tree through a mux that takes scan_clk in test mode. With
# the muxes together, the four trees share scan_clk up to one buffer in shift, and core_clk's
# and smp_clk's trunks run equally far to both rows of partitions and to both ends of the spine.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set scan_net [[$block findBTerm scan_clk] getNet]
set halo [expr {3 * $dbu}]
set step [expr {2 * $dbu}]
set offset [expr {-3 * $step / 2}]
foreach clock {core_clk smp_clk fb_clk pclk} {
  # find the cell that both the clock port and scan_clk reach
  set mux ""
  foreach pin [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$pin getInst]
    foreach other [$inst getITerms] {
      if {[$other getNet] eq $scan_net} { set mux $inst }
    }
  }
  if {$mux eq ""} {
    utl::error FLW 932 "clock muxes: no cell takes both $clock and scan_clk"
  }

  # snap to the row and site under the centre, on a row clear of every macro's halo
  # The taps step cuts no row that holds a fixed cell, so the mux's row must not pass a halo.
  set x [expr {$centre_x + $offset}]
  set y $centre_y
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      set y [expr {[$box yMax] + $halo}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set y [$box yMin]
    $mux setOrient [$row getOrient]
    break
  }
  $mux setLocation $x $y
  $mux setPlacementStatus FIRM
  puts "clock mux of $clock: [$mux getName] ([[$mux getMaster] getName]) at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  incr offset $step
}
