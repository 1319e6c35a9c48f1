# Cells of a routed level by master

read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count instances and area by master, and apart those that a repair inserted
# The router names the hold buffers of its repair hold<N>. The repair after routing names its
# cells eco<...>, and these are counted apart, whatever they fix.
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters $name]} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    dict set masters $name [list [$master getType] $area 0 0 0]
  }
  lassign [dict get $masters $name] type area count hold eco
  incr count
  set instance [string tolower [$inst getName]]
  if {[string match hold* $instance]} {
    incr hold
  } elseif {[string match eco* $instance]} {
    incr eco
  }
  dict set masters $name [list $type $area $count $hold $eco]
}

# Write one row a master
set report [open $::env(REPORT) w]
puts $report "cell report"
puts $report "level $::env(LEVEL)"
puts $report "database $::env(DATABASE)"
puts $report "instances [llength [$block getInsts]]"
puts $report "== masters"
puts $report "master type area_um2 count hold_count eco_count"
foreach name [lsort [dict keys $masters]] {
  lassign [dict get $masters $name] type area count hold eco
  puts $report [format "%s %s %.6f %d %d %d" $name $type $area $count $hold $eco]
}
puts $report "== end of report"
close $report
puts "cell report of $::env(LEVEL) written to $::env(REPORT)"
