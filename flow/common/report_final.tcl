# Routed timing at every corner, in both modes

# Load the routed database with its parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# The shift scenes exist before the shift SDC is read, because its port delays are found from
# the clock arrivals at each scene.
set ::clock_tree_built 1
read_sdc -mode func $::env(LEVEL_SDC)
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env(${corner}_LIB_FILES)
}
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write worst and total slack, setup and hold, over every scene
set folder $::env(REPORTS_DIR)
report_wns -max -digits 1 > $folder/final_wns.txt
report_tns -max -digits 1 >> $folder/final_wns.txt
report_wns -min -digits 1 >> $folder/final_wns.txt
report_tns -min -digits 1 >> $folder/final_wns.txt
report_checks -path_delay max -group_path_count 5 -format end > $folder/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format end >> $folder/final_paths.txt
puts "final timing: [read [open $folder/final_wns.txt]]"
