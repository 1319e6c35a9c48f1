# Skimmer-CAL top clock latency match

# The flow sources this inside a procedure; these names are shared with the procedures below.
global pad_cell

set block [ord::get_db_block]
set pad_cell $::env(CLOCK_PAD_CELL)
estimate_parasitics -placement

# Read the partition's own latency from its clock pins to its registers
set latency [dict create]
set file [open $::env(PARTITION_LATENCY)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} { dict set latency {*}$line }
}
close $file

# Return the first instance whose name starts with a prefix, or every one with all
proc named {prefix {all 0}} {
  set found [lmap inst [[ord::get_db_block] getInsts] { expr {[string match ${prefix}* [$inst getName]] ? $inst : [continue]} }]
  return [expr {$all ? $found : [lindex $found 0]}]
}

# Return the clock pins of registers, SRAMs and partitions below an instance, through the
# tree's buffers and clock gates
proc sinks_below {inst} {
  set found {}
  set pending [list [clock_output_net $inst]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
        lappend pending [clock_output_net $load]
      } else {
        lappend found [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Return the net on an instance's signal input, and the instance that drives a net
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

# Return the mean arrival over some pins
proc mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Pad in front of an instance until the mean arrival at some pins reaches a target
# Pads go in by batches of about two thirds of the gap, each batch measuring the step again.
proc pad_to {inst pins clock target label} {
  set mean [mean_arrival $pins $clock]
  set pads 0
  set step $::env(CLOCK_PAD_STEP)
  while {$target - $mean > $step / 2.0 && $pads < 60} {
    set before $mean
    set count [expr {max(1, int(0.67 * ($target - $mean) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [clock_pad_before $inst $::pad_cell ${label}_pad]
      incr pads
    }
    estimate_parasitics -placement
    set mean [mean_arrival $pins $clock]
    set step [expr {max($::env(CLOCK_PAD_STEP) / 2.0, ($mean - $before) / $count)}]
  }
  puts "clock match: $label at [format %.1f $mean] ps against [format %.1f $target] ps, $pads pads of [format %.1f $step] ps"
  return $mean
}

# Bring the top's registers of each column to the partitions' registers there
# Each column's tap drives two partition pins and, through a segment, the leaf of the top's
# registers nearest that column. Pads between segment and leaf add what the partitions'
# own trees take from their pins. A port register bank, on a branch of its own from the
# root, is brought to the mean of the columns plus its own offset, which its port's hold
# sets: an input bank early, an output bank a little late.
set offsets [dict create {*}$::env(CLOCK_BANK_OFFSETS)]
foreach clock {core_clk smp_clk} {
  set inside [dict get $latency $clock]
  set targets {}
  foreach leaf [named ${clock}_leaf 1] {
    set segment [driver_of [input_net $leaf]]
    set pins {}
    foreach iterm [[input_net $segment] getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq "chain_group"} {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
    set target [expr {[mean_arrival $pins $clock] + $inside}]
    lappend targets $target
    pad_to $leaf [sinks_below $leaf] $clock $target [$leaf getName]
  }
  set partition_arrival($clock) [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
  foreach leaf [named ${clock}_bank_ 1] {
    regexp "^${clock}_bank_(\\w+_ports)" [$leaf getName] -> bank
    set offset [expr {[dict exists $offsets $clock:$bank] ? [dict get $offsets $clock:$bank] : 0.0}]
    pad_to $leaf [sinks_below $leaf] $clock [expr {$partition_arrival($clock) + $offset}] [$leaf getName]
  }
}

# Bring pclk's and fb_clk's registers to the partitions' registers, counted from each mux
# In shift all four trees start at the same scan_clk buffer and their muxes stand together, so
# equal times from the muxes give equal arrivals at the crossings' registers. Pads in front of
# the root bring the leaf that needs the least delay to its target, and pads in front of each
# other leaf bring that one to its own.
set mux_out [get_pins [[driver_of [input_net [named core_clk_root]]] getName]/Y]
set reference [expr {$partition_arrival(core_clk) - [clock_arrival $mux_out core_clk]}]
foreach clock {fb_clk pclk} {
  set clock_root [named ${clock}_root]
  set mux_out [get_pins [[driver_of [input_net $clock_root]] getName]/Y]
  set from_mux [expr {$reference + [clock_arrival $mux_out $clock]}]
  set leaves {}
  foreach leaf [concat [named ${clock}_leaf 1] [named ${clock}_bank_ 1]] {
    set offset 0.0
    if {[regexp "^${clock}_bank_(\\w+_ports)" [$leaf getName] -> bank] && [dict exists $offsets $clock:$bank]} {
      set offset [dict get $offsets $clock:$bank]
    }
    set pins [sinks_below $leaf]
    lappend leaves [list [expr {$from_mux + $offset - [mean_arrival $pins $clock]}] $leaf $pins [expr {$from_mux + $offset}]]
  }
  set leaves [lsort -real -index 0 $leaves]
  lassign [lindex $leaves 0] gap leaf pins target
  pad_to $clock_root $pins $clock $target [$clock_root getName]
  foreach entry [lrange $leaves 1 end] {
    lassign $entry gap leaf pins target
    pad_to $leaf $pins $clock $target [$leaf getName]
  }
}

puts "clock match: partition latency [dict get $latency core_clk] ps on core_clk, [dict get $latency smp_clk] ps on smp_clk"

# Fix the structure's cells in place
clock_fix_cells
estimate_parasitics -placement
