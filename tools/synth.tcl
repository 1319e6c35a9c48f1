# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
puts "synthesis of $top into $netlist"

set_thread_count [setting SYNTH_THREADS 4]

# Read the standard cells at the slow corner
# The first library sets the units (ps, fF), so the macros' views come last.
set library_dir [setting SYNTH_LIBRARY_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set cell_libraries {}
foreach vt [setting SYNTH_VTS {RVT LVT SLVT}] {
  foreach pattern {SEQ_*_SS_nldm_220123.lib INVBUF_*_SS_nldm_220122.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz
                   AO_*_SS_nldm_211120.lib.gz OA_*_SS_nldm_211120.lib.gz} {
    lappend cell_libraries $library_dir/asap7sc7p5t_[string map [list * $vt] $pattern]
  }
}

# Bar cells without a scan twin and cells the layout handles badly
# Flops map to DFFHQN so that each can later be swapped for SDFH. Scan flops, latches and
# clock gates only come from the source, and the thin xp cells crowd pin access.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
read_liberty -dont_use $dont_use $cell_libraries
foreach library [setting SYNTH_MACRO_LIBS] {
  read_liberty $library
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

# Keep every register of the source
# The sign-off check pairs registers with the RTL by name, so constant, equal and complementary
# registers stay and store the source's own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_options [list -top $top -ignore_assertions]
foreach folder [setting SYNTH_INCLUDES] {
  lappend rtl_options -include $folder
}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_SOURCES]

# Read the constraints
# The SDC sources the sign-off helper for its port budgets, so its folder is readable.
read_sdc -read_dir [setting SYNTH_SDC_HELPER_DIR /opt/signoff] [setting SYNTH_SDC]

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# Synthesize
# The inner stages go beside the netlist, for the equivalence check, which reads them as hints
# to match the netlist's adders with the source. Writing them leaves the netlist unchanged.
set stages [setting SYNTH_STAGES [file dirname $netlist]/stages]
file delete -force $stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages

# Report
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 -digits 1 > $reports/paths.txt
report_memories > $reports/memories.txt
write_register_record -flat $reports/registers.tsv

write_netlist $netlist
puts "netlist written: $netlist"
