# chain_group clock latency match

# Delay smp_clk's tap until its registers arrive with core_clk's
# In shift both pins carry the test clock, so the two trees must agree from the pins. Each pad
# goes in front of the tap and adds one stage of the same cells as the tree.
estimate_parasitics -placement
set block [ord::get_db_block]
set tap [lindex [lmap inst [$block getInsts] { expr {[string match smp_clk_tap* [$inst getName]] ? $inst : [continue]} }] 0]
set target [clock_mean_arrival core_clk]
set pads 0
set step $::env(CLOCK_PAD_STEP)
while {1} {
  set mean [clock_mean_arrival smp_clk]
  set gap [expr {$target - $mean}]
  if {$pads > 0} {
    set step [expr {max(1.0, $last_gap - $gap)}]
  }
  puts "clock match: core_clk [format %.1f $target] ps, smp_clk [format %.1f $mean] ps, gap [format %.1f $gap] ps, $pads pads of [format %.1f $step] ps"
  if {$gap < $step / 2.0 || $pads >= 8} break
  set last_gap $gap
  set tap [clock_pad_before $tap $::env(CLOCK_PAD_CELL) smp_clk_pad]
  incr pads
  estimate_parasitics -placement
}

# Fix the structure's cells in place
clock_fix_cells
estimate_parasitics -placement
