# Pin placement

# Place every port on its edge as the floorplan generator wrote it
source $::env(FLOORPLAN_GENERATED)/pins.tcl
puts "pins placed: [llength [[ord::get_db_block] getBTerms]]"
