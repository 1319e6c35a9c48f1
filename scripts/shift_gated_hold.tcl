# Shift hold to gated registers

# Read every corner's cell views and the routed database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env(LIBERTY_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read both modes at every corner, as the ECO stages do
# SCAN_EN_FREE comes from the caller, so that one run reads the shift SDC as sign-off does and
# another as the layout flow does.
set ::clock_tree_built 1
read_sdc -mode func $::env(LEVEL_SDC)
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env(LIBERTY_$corner)
}
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
  read_spef -corner shift_$corner $::env(SPEF)
}
set shift_scenes [lmap corner $::env(CORNERS) {string cat shift_ $corner}]
set free [expr {[info exists ::env(SCAN_EN_FREE)] ? $::env(SCAN_EN_FREE) : 0}]
puts "shift gated hold: [file tail $::env(DATABASE)], $::env(SHIFT_SDC), SCAN_EN_FREE=$free"

# Find the registers clocked through a gate, across the buffers and inverters of its clock
proc gated_registers {gate} {
  set registers {}
  set drivers [list [$gate findITerm GCLK]]
  while {[llength $drivers] > 0} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_register_clock]} {
        lappend registers [$inst getName]
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend drivers $output
          }
        }
      }
    }
  }
  return $registers
}

# Print each line of the report and append it to the file
proc note {line} {
  puts $line
  set handle [open $::env(REPORT).new a]
  puts $handle $line
  close $handle
}

file delete -force $::env(REPORT).new
note "shift hold to gated registers: [file tail $::env(DATABASE)], $::env(SHIFT_SDC), SCAN_EN_FREE=$free"

# Count every shift hold endpoint
set paths [find_timing_paths -path_delay min -scenes $shift_scenes -group_path_count 10000000 -endpoint_path_count 1]
set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
set under 0
foreach slack $slacks {
  if {$slack < 3} {
    incr under
  }
}
note [format "shift, all: %d endpoints timed, worst hold slack %.2f ps, %d under 3 ps" [llength $slacks] \
  [lindex $slacks 0] $under]

# Report each group of gates
# GATES lists a name and an instance pattern for each group.
foreach {group pattern} $::env(GATES) {
  set gates {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend gates $inst
      lappend registers {*}[gated_registers $inst]
    }
  }
  if {[llength $gates] == 0} {
    error "shift gated hold: no clock gate matches $pattern"
  }
  set cells [get_cells $registers]

  # Read the gates' test enable in shift and time their registers
  set_mode shift
  set enable [sta::pin_sim_logic_value [get_pins "[[lindex $gates 0] getName]/SE"]]
  set_mode func
  set timed [find_timing_paths -path_delay min -to $cells -scenes $shift_scenes -group_path_count 1000000 \
    -endpoint_path_count 1]
  set line "$group: [llength $gates] gates with SE at $enable in shift, [llength $registers] registers,\
    [llength $timed] endpoints timed in shift"
  if {[llength $timed] > 0} {
    set worst [lindex [lsort -real [lmap path $timed {get_property $path slack}]] 0]
    append line [format ", worst hold slack %.2f ps" $worst]
  }
  note "\n$line"

  # Report the worst path of each corner, the worst endpoints and the worst path in full
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -to $cells -scenes shift_$corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
      note [format "  shift_%s worst hold slack %.2f ps" $corner [get_property [lindex $paths 0] slack]]
    } else {
      note "  shift_$corner no timed hold path"
    }
  }
  report_checks -path_delay min -to $cells -scenes $shift_scenes -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 2 >> $::env(REPORT).new
  report_checks -path_delay min -to $cells -scenes $shift_scenes -group_path_count 1 -format full_clock_expanded \
    -digits 2 >> $::env(REPORT).new
}
file rename -force $::env(REPORT).new $::env(REPORT)
puts "shift gated hold: written to $::env(REPORT)"
