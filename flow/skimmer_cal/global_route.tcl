# Global route of the placed top

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] fastroute.tcl]

# Route and keep the congestion report and the guides
global_route \
  -allow_congestion \
  -congestion_report_file $::env(REPORTS)/congestion.rpt \
  -guide_file $::env(REPORTS)/route.guide \
  -verbose

# Time the placed and routed design at the slow corner
estimate_parasitics -global_routing
report_worst_slack -max > $::env(REPORTS)/grt_slack.txt
report_tns >> $::env(REPORTS)/grt_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS)/grt_paths.txt

write_db $::env(RESULT)
puts "global route written: $::env(RESULT)"
