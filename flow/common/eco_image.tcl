# Picture of the ECO's cells

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Frame the added cells, with a margin around them
set block [ord::get_db_block]
set names [split [string trim [exec grep "^added:" $::env(IMAGE_ECO_REPORT)]]]
set names [lrange $names 1 end]
set boxes {}
foreach name $names {
  set inst [$block findInst [string trim $name "{}"]]
  if {$inst ne "NULL"} {
    lappend boxes [$inst getBBox]
  }
}
puts "eco picture: [llength $boxes] of [llength $names] added cells found"
set microns [$block getDbUnitsPerMicron]
set margin [expr {20 * $microns}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]

proc draw_cells {} {
  global names x0 y0 x1 y1 microns
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $names {
    select -type Inst -name [string trim $name "{}"] -highlight 0
  }
  gui::zoom_to [expr {$x0 / double($microns)}] [expr {$y0 / double($microns)}] \
    [expr {$x1 / double($microns)}] [expr {$y1 / double($microns)}]
  save_image -resolution $::env(IMAGE_RESOLUTION) -area [list [expr {$x0 / double($microns)}] \
    [expr {$y0 / double($microns)}] [expr {$x1 / double($microns)}] [expr {$y1 / double($microns)}]] $::env(IMAGE_FILE)
}

gui::show draw_cells false
puts "picture written: $::env(IMAGE_FILE)"
