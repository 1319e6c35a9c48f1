# Macro placement and port register regions

# Place the partitions and feedback SRAMs
source $::env(FLOORPLAN_GENERATED)/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Confine the port registers to the ends of the spine
source $::env(FLOORPLAN_GENERATED)/regions.tcl
foreach group [[ord::get_db_block] getGroups] {
  puts "region [$group getName]: [llength [$group getInsts]] instances"
}
