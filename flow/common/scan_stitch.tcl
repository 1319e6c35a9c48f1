# Scan chain stitching

# Chains are stitched by location after global placement: each clock domain gets its share of
# SCAN_CHAINS chains on the ports from scan_in[SCAN_FIRST_CHAIN] on, cut into strips by x, and
# each chain runs north through the west half of its strip and back south through the east half,
# so both of its ends lie near the same edge. No chain holds more than SCAN_LONGEST flops.
namespace eval scan_stitch {
  variable roots
  variable test_ports

  # Return a setting of the level, or its default
  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
  }

  # Return the clock port behind a net, through clock gates, buffers, inverters and clock muxes
  # A clock mux is any other cell without a clock pin on the way: of the ports behind its
  # inputs, the scan clock and test mode are left out, which leaves the functional clock.
  proc clock_root {net} {
    variable roots
    variable test_ports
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
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match ICG* $name]} {
        set roots($key) [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        set roots($key) [clock_root [[$inst findITerm A] getNet]]
      } elseif {![$master isBlock] && [$inst findITerm CLK] eq "NULL"} {
        set found {}
        foreach input [$inst getITerms] {
          if {[$input getIoType] ne "INPUT"} continue
          set root [clock_root [$input getNet]]
          if {$root ne "" && $root ni $test_ports && $root ni $found} {
            lappend found $root
          }
        }
        if {[llength $found] == 1} {
          set roots($key) [lindex $found 0]
        }
      }
    }
    return $roots($key)
  }

  # Return the number of chains of each domain that keeps the longest chain shortest
  # Each domain starts with one chain; every further chain goes to the domain with the longest.
  proc share {sizes total} {
    set counts [dict map {root size} $sizes { expr {1} }]
    for {set spare [expr {$total - [dict size $sizes]}]} {$spare > 0} {incr spare -1} {
      set worst ""
      set worst_length -1
      dict for {root size} $sizes {
        set length [expr {int(ceil(double($size) / [dict get $counts $root]))}]
        if {$length > $worst_length} {
          set worst $root
          set worst_length $length
        }
      }
      dict incr counts $worst
    }
    return $counts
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
    variable test_ports
    set chain_count [setting SCAN_CHAINS 0]
    set first_port [setting SCAN_FIRST_CHAIN 0]
    set longest [setting SCAN_LONGEST 600]
    set test_ports [setting SCAN_TEST_PORTS {scan_clk test_mode}]
    set block [ord::get_db_block]

    # Sort the scan flops by clock domain
    set domains {}
    set unknown {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root eq ""} {
        lappend unknown [$inst getName]
        continue
      }
      set x [[$inst getBBox] xCenter]
      set y [[$inst getBBox] yCenter]
      dict lappend domains $root [list $inst $x $y]
    }
    if {[llength $unknown]} {
      utl::error FLW 912 "scan stitch: no clock port found behind [llength $unknown] flops, such as [lrange $unknown 0 2]"
    }

    # Take the domains from the fewest flops to the most
    set order {}
    foreach root [lsort [dict keys $domains]] {
      lappend order [list $root [llength [dict get $domains $root]]]
    }
    set sizes {}
    foreach entry [lsort -integer -index 1 $order] {
      dict set sizes {*}$entry
    }

    # Share out the chains so that the longest is shortest, and check that they hold every flop
    if {[dict size $sizes] == 0 || [dict size $sizes] > $chain_count} {
      utl::error FLW 914 "scan stitch: [dict size $sizes] clock domains for $chain_count chains"
    }
    set counts [share $sizes $chain_count]
    set length_max 0
    dict for {root size} $sizes {
      set length [expr {int(ceil(double($size) / [dict get $counts $root]))}]
      puts "scan stitch: $size flops on clock '$root' in [dict get $counts $root] chains of up to $length"
      set length_max [expr {max($length_max, $length)}]
    }
    if {$length_max > $longest} {
      utl::error FLW 913 "scan stitch: $chain_count chains of at most $longest flops cannot hold\
        [join [lmap {root size} $sizes { string cat "$size on $root" }] {, }]; the longest would hold $length_max"
    }

    # Cut each domain into strips and order each strip
    set chains {}
    dict for {root size} $sizes {
      set flops [lsort -real -index 1 [dict get $domains $root]]
      set count [dict get $counts $root]
      for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {($strip * $size) / $count}]
        set last [expr {(($strip + 1) * $size) / $count - 1}]
        lappend chains [list $root [order_strip [lrange $flops $first $last]]]
      }
    }

    # Wire each chain from scan_in to scan_out
    set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
    puts $report "chain\tclock\tflops\tfirst\tlast"
    set index $first_port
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

        # Rename the tie net that the port leaves, since a netlist would join it to the port
        if {[$out_net getName] eq [$port getName] && [$out_net getITermCount] > 0} {
          $out_net rename "scan_out_${index}_tie"
        }
      }
      puts $report "$index\t$root\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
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

    puts "scan stitch: [llength $chains] chains from scan_in\[$first_port\], longest $length_max flops"
  }
}

scan_stitch::run
