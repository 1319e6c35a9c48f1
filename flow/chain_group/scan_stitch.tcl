# Scan chain stitching

# Chains are stitched by location after global placement: each clock domain gets its share of
# the 24 chains, cut into strips by x, and each chain runs north through the west half of its
# strip and back south through the east half, so both of its ends lie near the pin edge.
namespace eval scan_stitch {
  variable chain_count 24
  variable longest 600
  variable roots

  # Return the clock port behind a net, through clock gates, buffers and inverters
  proc clock_root {net} {
    variable roots
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {[info exists roots($key)]} { return $roots($key) }
    set roots($key) ""
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set roots($key) [$port getName]
        return $roots($key)
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "OUTPUT"} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set roots($key) [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set roots($key) [clock_root [[$inst findITerm A] getNet]]
      }
    }
    return $roots($key)
  }

  # Return the number of chains for the first domain that keeps the longest chain shortest
  proc share {first second total} {
    set best 1
    set best_length 1e9
    for {set count 1} {$count < $total} {incr count} {
      set length [expr {max(ceil(double($first) / $count), ceil(double($second) / ($total - $count)))}]
      if {$length < $best_length} {
        set best $count
        set best_length $length
      }
    }
    return $best
  }

  # Order the flops of one strip into a chain
  proc order_strip {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    set chain [concat $west $east]

    # Move a synchronizer's first stage off the end of the chain
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $chain $index 0] getName]]} break
    }
    if {$index != $last} {
      set moved [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      lappend chain $moved
    }
    return [lmap entry $chain { lindex $entry 0 }]
  }

  # Return the net on a port, made if the port has none
  proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      utl::error FLW 911 "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $port connect $net
    }
    return $net
  }

  # Return the net on a flop's QN, made if it has none
  proc output_net {block flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $pin connect $net
    }
    return $net
  }

  proc run {} {
    variable chain_count
    variable longest
    set block [ord::get_db_block]

    # Sort the scan flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set root [clock_root [[$inst findITerm CLK] getNet]]
      set x [[$inst getBBox] xCenter]
      set y [[$inst getBBox] yCenter]
      dict lappend domains $root [list $inst $x $y]
    }
    set names [lsort [dict keys $domains]]
    foreach root $names {
      puts "scan stitch: [llength [dict get $domains $root]] flops on clock '$root'"
    }
    if {[lsort $names] ne {core_clk smp_clk}} {
      utl::error FLW 912 "scan stitch: expected flops on core_clk and smp_clk only, found '$names'"
    }

    # Share out the chains so that the longest is shortest
    set smp_count [share [llength [dict get $domains smp_clk]] [llength [dict get $domains core_clk]] $chain_count]
    set counts [dict create smp_clk $smp_count core_clk [expr {$chain_count - $smp_count}]]

    # Cut each domain into strips and order each strip
    set chains {}
    foreach root {smp_clk core_clk} {
      set flops [lsort -real -index 1 [dict get $domains $root]]
      set count [dict get $counts $root]
      set total [llength $flops]
      for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {($strip * $total) / $count}]
        set last [expr {(($strip + 1) * $total) / $count - 1}]
        lappend chains [list $root [order_strip [lrange $flops $first $last]]]
      }
    }

    # Wire each chain from scan_in to scan_out
    set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
    puts $report "chain\tclock\tflops\tfirst\tlast"
    set index 0
    set length_max 0
    foreach entry $chains {
      lassign $entry root flops
      set previous [port_net $block "scan_in\[$index\]"]
      foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $block $flop]
      }

      # Hand the chain end to the scan_out port buffer, or to the port itself
      set out_net [port_net $block "scan_out\[$index\]"]
      set driver ""
      foreach pin [$out_net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
      }
      if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
      } else {
        set port [$block findBTerm "scan_out\[$index\]"]
        $port disconnect
        $port connect $previous
      }
      puts $report "$index\t$root\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
      set length_max [expr {max($length_max, [llength $flops])}]
      incr index
    }
    close $report

    # Remove tie cells that drive nothing now
    foreach inst [$block getInsts] {
      if {![string match TIE* [[$inst getMaster] getName]]} continue
      set loads 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin getIoType] eq "OUTPUT"} {
          set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
      }
    }

    puts "scan stitch: $index chains, $smp_count on smp_clk, longest $length_max flops"
    if {$length_max > $longest} {
      utl::error FLW 913 "scan stitch: a chain of $length_max flops is over $longest"
    }
  }
}

scan_stitch::run
