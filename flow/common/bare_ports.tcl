# Port buffers after the scan order

# Every signal port gets a buffer of its own next to it. Timing repair can replace a port
# buffer with an inverter pair, and the scan order moves chain ends, so the ports are checked
# again here and a buffer is put on each port that meets anything else.
namespace eval bare_ports {

  proc is_port_buffer {pin} {
    set inst [$pin getInst]
    regexp {^BUF} [[$inst getMaster] getName]
  }

  # Place a new buffer at its port, inside the core
  proc place_at_port {block buffer port} {
    set core [$block getCoreArea]
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  proc run {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(BARE_PORT_BUFFER)]
    if {$master eq "NULL"} {
      utl::error FLW 941 "bare ports: no cell $::env(BARE_PORT_BUFFER)"
    }
    # Leave out the clock ports of every mode, whose trees start at the port
    set clocks {}
    foreach mode [lmap mode [get_modes] { get_name $mode }] {
      set_mode $mode
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_name $source] }
      }
    }
    set_mode func
    set added 0
    foreach port [$block getBTerms] {
      set net [$port getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set name [$port getName]
      if {$name in $clocks} continue
      set pins [$net getITerms]
      if {[llength $pins] == 1 && [is_port_buffer [lindex $pins 0]]} continue
      if {[llength $pins] == 0} continue

      # put a buffer between the port and the rest of its net
      # The port keeps its net, whose name a netlist gives to the port, and the pins behind the
      # buffer move to a new net.
      regsub -all {[][]} $name _ stem
      set buffer [odb::dbInst_create $block $master "port_buffer_$stem"]
      set inner [odb::dbNet_create $block "port_inner_$stem"]
      foreach pin $pins {
        $pin disconnect
        $pin connect $inner
      }
      if {[$port getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
      } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
      }
      place_at_port $block $buffer $port
      incr added
    }
    puts "bare ports: $added port buffers added"
  }
}

bare_ports::run
