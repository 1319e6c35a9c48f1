# scan_en buffer tree

# The flow sources this inside a procedure; these names are shared with the procedures below.
global branch_cell leaf_cell leaf_size feed_distance

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set branch_cell $::env(SCAN_ENABLE_BRANCH_CELL)
set leaf_cell $::env(SCAN_ENABLE_LEAF_CELL)
set leaf_size $::env(SCAN_ENABLE_LEAF_SIZE)
set feed_distance 80.0

# Find the net behind the port's buffer
set net [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $loads 0] getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
}

# Take out the buffers that placement put on the net, and hang their loads on the net again
# Timing-driven placement buffers the net as a signal, which left the slew at the pass-through
# registers' scan enables over the limit.
set removed 0
set pending [list $net]
set sinks {}
while {[llength $pending]} {
  set current [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && $current ne [[$block findBTerm scan_en] getNet]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend pending [$other getNet]
        }
      }
      lappend buffers $inst
    } elseif {[string match INV* [[$inst getMaster] getName]]} {
      utl::error FLW 951 "scan_en tree: inverter [$inst getName] on the net"
    } elseif {$current ne $net} {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
foreach inst [expr {[info exists buffers] ? $buffers : {}}] {
  set output ""
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} { set output [$other getNet] }
  }
  odb::dbInst_destroy $inst
  if {$output ne "" && ![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
  incr removed
}
puts "scan_en tree: [llength $sinks] loads taken off $removed buffers"

# Return a pin's place in microns
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Return the centre of some pins
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Put a buffer at a place (by default the centre of some pins), driving them, and return its
# input pin
proc place_buffer {iterms cell name location} {
  set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set inst [insert_buffer -load_pins $pins -buffer_cell $cell -location $location -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_name $inst]]
  $inst setPlacementStatus PLACED
  lappend ::scan_enable_cells $inst
  incr ::scan_enable_buffers
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

# Drive some pins from a buffer at their centre
# A pin further than the feed distance from the centre is reached through repeaters spaced
# evenly on the way: a branch buffer at the die's centre drove the port banks 300 um away, and
# a row's node its partitions' pins 225 um away, with 0.4 to 0.6 ns of slew at SS.
proc drive {iterms cell name} {
  lassign [centre_of $iterms] centre_x centre_y
  set fed {}
  set index 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set repeaters [expr {int((abs($x - $centre_x) + abs($y - $centre_y)) / $::feed_distance)}]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set location [list [expr {$centre_x + ($x - $centre_x) * $fraction}] [expr {$centre_y + ($y - $centre_y) * $fraction}]]
      set iterm [place_buffer [list $iterm] $::branch_cell ${name}_feed${index}_$step $location]
    }
    lappend fed $iterm
    incr index
  }
  return [place_buffer $fed $cell $name [list $centre_x $centre_y]]
}

# Build a tree over some pins: leaves drive small clusters, each node drives four subtrees
# The pins are split in halves along the longer side of their box, twice a level.
proc build {iterms name} {
  if {[llength $iterms] <= $::leaf_size} {
    return [drive $iterms $::leaf_cell ${name}_leaf]
  }
  set groups [list $iterms]
  for {set round 0} {$round < 2} {incr round} {
    set split {}
    foreach group $groups {
      set points [lmap iterm $group { list {*}[pin_point $iterm] $iterm }]
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 2 }]
      set half [expr {[llength $sorted] / 2}]
      lappend split [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $split
  }
  set inputs [lmap group $groups { expr {[llength $group] ? [build $group $name] : [continue]} }]
  return [drive $inputs $::branch_cell ${name}_node]
}

# Sort the loads into branches: each row of partitions, each port register bank, the spine
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set branches [dict create north {} south {} west_ports {} east_ports {} spine {}]
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend branches [expr {[$box yMin] > $centre_y ? "north" : "south"}] $iterm
  } elseif {[$inst getGroup] ne "NULL" && [dict exists $branches [[$inst getGroup] getName]]} {
    dict lappend branches [[$inst getGroup] getName] $iterm
  } else {
    dict lappend branches spine $iterm
  }
}

# Build each branch, then one buffer below the port that drives the branches
set ::scan_enable_buffers 0
set ::scan_enable_cells {}
set inputs {}
dict for {branch iterms} $branches {
  if {![llength $iterms]} continue
  # Each partition's pin gets a leaf of its own beside it: one leaf for a row of four partitions
  # drove 450 um of wire, and the pins saw 0.78 ns of slew at SS.
  set ::leaf_size [expr {$branch in {north south} ? 1 : $::env(SCAN_ENABLE_LEAF_SIZE)}]
  lappend inputs [build $iterms scan_en_$branch]
  puts "scan_en tree: $branch branch with [llength $iterms] loads"
}
set root_input [drive $inputs $branch_cell scan_en_root]

# Later repairs time shift with scan_en free and took tree buffers out for setup, which left
# thousands of scan enables on one net; once built, the tree's cells and nets are kept from them.
foreach inst $::scan_enable_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
  }
}
[$root_input getNet] setDoNotTouch 1
if {[info exists port_buffer]} { $port_buffer setDoNotTouch 1 }

# Report the tree: buffers, depth and the largest fanout of a tree net
proc tree_depth {iterm} {
  set inst [$iterm getInst]
  if {![string match scan_en_* [$inst getName]]} { return 0 }
  set depth 0
  foreach other [$inst getITerms] {
    if {![$other isOutputSignal]} continue
    foreach load [[$other getNet] getITerms] {
      if {[$load isInputSignal]} { set depth [expr {max($depth, [tree_depth $load])}] }
    }
  }
  return [expr {$depth + 1}]
}
set largest 0
foreach inst [$block getInsts] {
  if {![string match scan_en_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set largest [expr {max($largest, [llength [[$iterm getNet] getITerms]] - 1)}]
    }
  }
}
puts "scan_en tree: $::scan_enable_buffers buffers, depth [tree_depth $root_input], largest fanout $largest, kept from repairs"
