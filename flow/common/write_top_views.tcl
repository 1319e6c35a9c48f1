# Top views for the chip

# Read the routed top at one corner
# Each corner is written in a session of its own, because with several corners loaded the fast
# view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach file $::env(VIEW_LEFS) {
  read_lef $file
}
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_def $::env(DEF)
puts "read $::env(DEF) at corner $corner"

# Read the functional constraints without the input drivers, with the tree built
# A driver on a clock port would be counted into every arc of the view.
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# Write the timing view
# The chip gives the source latency itself, so only the latency inside the block stays in the
# view, as its clock tree paths.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name skimmer_cal_$corner $::env(VIEW_LIB)
puts "timing view written: $::env(VIEW_LIB)"

if {![info exists ::env(VIEW_LEF)]} {
  exit
}

# Add the M8 and M9 supply straps to the supply pins
# The grid marks each strap only where it meets the die edge, and the chip's grid must land on
# the straps over the whole block.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set added 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[lsearch -exact {M8 M9} [$layer getName]] < 0} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
  puts "$net_name: $added strap shapes on M8 and M9 added as pin shapes"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "abstract written: $::env(VIEW_LEF)"
