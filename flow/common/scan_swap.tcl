# Scan flop swap

# Every plain flop becomes the SDFH of the same drive and Vt. The kit's scan_replace crashes on
# this platform, so the cells are replaced by hand: the old instance goes, a new one of the same
# name takes its place, pins, nets and placement group. SI loops back to the flop's own QN until
# the chains are stitched after global placement, so that no input floats.
namespace eval scan_swap {
  variable twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

  proc run {} {
    variable twins
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Find the scan enable net
    set enable_port [$block findBTerm scan_en]
    if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
      utl::error FLW 901 "scan swap: no net on port scan_en"
    }
    set enable [$enable_port getNet]

    # Collect the plain flops first, since the loop below edits the block
    set flops {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFFHQNx[123])_ASAP7_75t_(R|L|SL)$} $master -> stem flavour]} {
        lappend flops [list $inst [dict get $twins $stem]_ASAP7_75t_$flavour]
      }
    }
    puts "scan swap: [llength $flops] flops to replace"

    set swapped 0
    foreach entry $flops {
      lassign $entry inst twin_name
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        utl::error FLW 902 "scan swap: no master $twin_name"
      }

      # Note the connections and the place of the old cell
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set group [$inst getGroup]

      # Replace the cell
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block $twin $name]
      foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
          [$scan findITerm $pin] connect $net
        }
      }
      [$scan findITerm SE] connect $enable
      if {[dict get $nets QN] ne "NULL"} {
        [$scan findITerm SI] connect [dict get $nets QN]
      }
      if {$group ne "NULL"} {
        $group addInst $scan
      }
      if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setLocation {*}$location
        $scan setOrient $orient
        $scan setPlacementStatus $status
      }
      incr swapped
    }
    puts "scan swap: $swapped flops replaced by SDFH"
  }
}

scan_swap::run
