# Scan chain order after the clock tree

# Two neighbours of a chain on different leaf clock nets see the skew between the leaves, and
# their hop then needs hold buffers. Each chain keeps its flops, its scan_in and its scan_out,
# and is put in a new order in which the flops of one leaf net follow each other. The leaf
# groups keep the order in which the placed chain first reached them, so that the chain still
# runs along its strip.
namespace eval scan_reorder {

  # Return a setting of the level, or its default
  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
  }

  # Return whether an instance is a buffer, a delay cell or an inverter
  proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
  }

  # Return the scan input pin of a flop on a net, or behind buffers on it
  proc scan_load {net {depth 0}} {
    if {$net eq "NULL" || $depth > 64} { return "" }
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
        return $pin
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT" || ![is_buffer [$pin getInst]]} continue
      set found [scan_load [[[$pin getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
    return ""
  }

  # Return what the chain's end drives: the input of the buffers that serve the scan_out port
  # alone, or else the port itself
  proc port_end {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL" || [$net getITermCount] != 1} { return $port }
    set driver [lindex [$net getITerms] 0]
    if {[$driver getIoType] ne "OUTPUT" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $port
    }
    set pin [[$driver getInst] findITerm A]
    while {1} {
      set ahead [$pin getNet]
      if {$ahead eq "NULL" || [$ahead getITermCount] != 2 || [$ahead getBTermCount] > 0} break
      set source ""
      foreach other [$ahead getITerms] {
        if {[$other getIoType] eq "OUTPUT"} { set source $other }
      }
      if {$source eq "" || ![regexp {^BUF} [[[$source getInst] getMaster] getName]]} break
      set pin [[$source getInst] findITerm A]
    }
    return $pin
  }

  # Return whether a net reaches another one through buffers and inverters
  proc scan_end_reaches {net target {depth 0}} {
    if {$net eq "NULL" || $depth > 64} { return 0 }
    if {$net eq $target} { return 1 }
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT" || ![is_buffer [$pin getInst]]} continue
      if {[scan_end_reaches [[[$pin getInst] findITerm Y] getNet] $target [expr {$depth + 1}]]} { return 1 }
    }
    return 0
  }

  # Return the next flop of a chain, or an empty string at its end
  proc next_flop {flop} {
    set pin [scan_load [[$flop findITerm QN] getNet]]
    if {$pin eq ""} { return "" }
    return [$pin getInst]
  }

  # Remove buffers that drive nothing, as the old scan connections leave them
  proc remove_idle_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
      set again 0
      foreach inst [$block getInsts] {
        if {![is_buffer $inst]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} continue
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
    return $removed
  }

  # Return the leaf clock net of a flop
  proc leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
  }

  # Order a chain by leaf net, the leaves in the order of their first flop
  proc order {flops} {
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [leaf $flop] $flop
    }
    set ordered [concat {*}[dict values $groups]]

    # Move a synchronizer's first stage off the end of the chain
    while {[string match *first_stage* [[lindex $ordered end] getName]]} {
      set index [expr {[llength $ordered] - 1}]
      while {$index > 0 && [string match *first_stage* [[lindex $ordered $index] getName]]} {
        incr index -1
      }
      if {$index == 0} break
      set moved [lindex $ordered $index]
      set ordered [linsert [lreplace $ordered $index $index] end $moved]
    }
    return $ordered
  }

  # Count the hops between flops on different leaf nets
  proc leaf_changes {flops} {
    set changes 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
      if {[leaf $a] ne [leaf $b]} { incr changes }
    }
    return $changes
  }

  proc run {} {
    set block [ord::get_db_block]
    set first_port [setting SCAN_FIRST_CHAIN 0]
    set chain_count [setting SCAN_CHAINS 0]
    # Keep the clock of each chain from the stitch's report, which this one replaces
    set clocks [dict create]
    set path $::env(REPORTS_DIR)/scan_chains.txt
    if {[file exists $path]} {
      set handle [open $path]
      foreach line [lrange [split [read $handle] "\n"] 1 end] {
        if {[llength $line] >= 2} { dict set clocks [lindex $line 0] [lindex $line 1] }
      }
      close $handle
    }
    set report [open $path.new w]
    puts $report "chain\tclock\tflops\tfirst\tlast"
    set before 0
    set after 0

    for {set index $first_port} {$index < $first_port + $chain_count} {incr index} {
      # Trace the chain from its scan_in port
      set port [$block findBTerm "scan_in\[$index\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 921 "scan reorder: scan_in\[$index\] drives nothing"
      }
      set first_pin [scan_load [$port getNet]]
      if {$first_pin eq ""} {
        utl::error FLW 922 "scan reorder: no scan flop behind scan_in\[$index\]"
      }
      set flops [list [$first_pin getInst]]
      while {[set next [next_flop [lindex $flops end]]] ne ""} {
        if {[llength $flops] > 10000} {
          utl::error FLW 923 "scan reorder: chain $index does not end"
        }
        lappend flops $next
      }
      set input_net [$first_pin getNet]
      set end_net [[[lindex $flops end] findITerm QN] getNet]

      # Find what the chain's end drives
      set end [port_end $block "scan_out\[$index\]"]
      if {[$end getNet] ne $end_net && [scan_end_reaches $end_net [$end getNet]] == 0} {
        utl::error FLW 924 "scan reorder: chain $index does not end on scan_out\[$index\]"
      }

      # Wire the chain again in the new order
      set ordered [order $flops]
      incr before [leaf_changes $flops]
      incr after [leaf_changes $ordered]
      foreach flop $flops {
        [$flop findITerm SI] disconnect
      }
      set previous $input_net
      foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set pin [$flop findITerm QN]
        set previous [$pin getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
          $pin connect $previous
        }
      }
      set left [$end getNet]
      $end disconnect
      $end connect $previous

      # Rename a net that the port leaves under its own name, since a netlist would join the two
      if {[$end getObjectType] eq "dbBTerm" && [$left getName] eq [$end getName] && [$left getITermCount] > 0} {
        $left rename "scan_out_${index}_left"
      }
      if {![dict exists $clocks $index]} {
        utl::error FLW 925 "scan reorder: chain $index is missing from the stitch's report"
      }
      set clock [dict get $clocks $index]
      puts $report "$index\t$clock\t[llength $ordered]\t[[lindex $ordered 0] getName]\t[[lindex $ordered end] getName]"
    }
    close $report
    file rename -force $path.new $path
    set removed [remove_idle_buffers $block]
    puts "scan reorder: $removed buffers of old scan connections removed"
    puts "scan reorder: $chain_count chains, hops between leaf nets $before before and $after after"
  }
}

scan_reorder::run
