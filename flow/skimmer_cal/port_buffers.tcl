# Port buffers

# Buffer the ports after global placement and set each buffer on the cell that it serves
# The stock flow buffers ports before placement, where the new buffers join no region and
# land outside the port register strips, so every bus bit would cross the strip edge twice.
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
set block [ord::get_db_block]
set moved 0
set grouped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[[$buffer getMaster] getName] ne $::env(PORT_BUFFER_CELL)} {
    continue
  }

  # find the first pin on the buffer's inner side
  set target ""
  foreach iterm [$buffer getITerms] {
    set inner [$iterm getNet]
    if {$inner eq "NULL" || $inner eq $net || [$inner getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$inner getITerms] {
      if {[$other getInst] ne $buffer} {
        set target $other
        break
      }
    }
  }
  if {$target eq ""} {
    continue
  }

  # move the buffer there and into the target's region
  lassign [$target getAvgXY] found x y
  if {$found} {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  set group [[$target getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
    incr grouped
  }
}
puts "port buffers: $moved set beside their cells, $grouped of them in port register regions"
