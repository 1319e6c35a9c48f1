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

# Place the clock roots at the spine centre
# core_clk and smp_clk reach the partitions through a mux each, which takes scan_clk in test
# mode. Each mux is fixed at the centre of the spine, so that its tree runs equally far to both
# rows of partitions and to both ends of the spine.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "chain_group"} { set partition $inst; break }
}
if {$partition eq ""} {
  utl::error FLW 931 "clock roots: no chain_group instance"
}
set step [expr {2 * [$block getDefUnits]}]
set offset 0
foreach clock_pin {core_clk smp_clk} {
  # find the cell that drives the partition's clock pin
  set net [[$partition findITerm $clock_pin] getNet]
  set root ""
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} { set root [$pin getInst] }
  }
  if {$root eq "" || [[$root getMaster] isBlock]} {
    utl::error FLW 932 "clock roots: no cell drives $clock_pin of [$partition getName]"
  }

  # snap to the row and site under the centre, on a row clear of every macro's halo
  # The taps step cuts no row that holds a fixed cell, so the root's row must not pass a halo.
  set x [expr {$centre_x + $offset}]
  set y $centre_y
  set halo [expr {3 * [$block getDefUnits]}]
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
    $root setOrient [$row getOrient]
    break
  }
  $root setLocation $x $y
  $root setPlacementStatus FIRM
  puts "clock root of $clock_pin: [$root getName] ([[$root getMaster] getName]) at [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]"
  incr offset $step
}
