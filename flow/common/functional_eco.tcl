# Functional ECO on a routed level
# ECO_NAME names the files that it writes; the level's flow settings give the rest.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_eco.sdc
set_dont_use $::env(DONT_USE_CELLS)
set results $::env(RESULTS_DIR)
set out $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $out $reports
set block [ord::get_db_block]
set db [ord::get_db]

# Read both modes at every corner, as the final report does
# scan_en is left free in shift, as in the repair after the tree, so that the gated registers
# are timed and repaired there too.
set ::clock_tree_built 1
read_sdc -mode func $::env(LEVEL_SDC)
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env(${corner}_LIB_FILES)
}
set ::env(SCAN_EN_FREE) 1
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc read_parasitics {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
    read_spef -corner shift_$corner $file
  }
}
read_parasitics $results/6_eco.spef

set common [file join [file dirname [file normalize [info script]]] .. common]
if {[info exists ::env(PORT_GROUPS)]} {
  source $common/clock_cells.tcl
  source $common/port_references.tcl
  add_port_references
}

# Timing figures
proc worst_slack {delay {scenes {}}} {
  set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$scenes ne ""} {
    lappend options -scenes $scenes
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing_endpoints {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}

proc timing_line {} {
  format "setup %.1f ps at %d failing endpoints, hold %.1f ps at %d" \
    [worst_slack max] [failing_endpoints max] [worst_slack min] [failing_endpoints min]
}

proc scene_lines {} {
  set lines {}
  foreach name [concat $::env(CORNERS) [lmap corner $::env(CORNERS) {string cat shift_ $corner}]] {
    lappend lines [format "%-10s setup %8.1f ps, hold %8.1f ps" $name [worst_slack max $name] [worst_slack min $name]]
  }
  return [join $lines "\n"]
}

set before [timing_line]
puts "functional eco: before, $before"
set scenes_before [scene_lines]
puts $scenes_before

# Cell and net records of the start
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

remove_fillers
set kept {}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Edits of the patch
# The generated edit list calls these procedures. Nets of the layout are named by the pin that
# drives them, since repairs renamed and split the synthesized nets.
set new_cells {}
set new_registers {}
set renamed_cells {}
set lost_loads {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "functional eco: no instance $name"
  }
  return $inst
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional eco: no pin $inst_name/$pin"
  }
  return $iterm
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_rename {name new_name} {
  set inst [find_inst $name]
  if {![$inst rename $new_name]} {
    error "functional eco: $name cannot take the name $new_name"
  }
  dict set ::cells_before $new_name [dict get $::cells_before $name]
  dict unset ::cells_before $name
  lappend ::renamed_cells [list $name $new_name]
}

proc eco_connect {inst_name pin net_name} {
  set net [$::block findNet $net_name]
  [find_pin $inst_name $pin] connect $net
}

proc eco_connect_driver {inst_name pin driver_name driver_pin} {
  set net [[find_pin $driver_name $driver_pin] getNet]
  if {$net eq "NULL"} {
    error "functional eco: $driver_name/$driver_pin drives no net"
  }
  [find_pin $inst_name $pin] connect $net
}

proc eco_connect_port {inst_name pin port} {
  set net [[$::block findBTerm $port] getNet]
  [find_pin $inst_name $pin] connect $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [find_pin $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::lost_loads $net
  }
  $iterm disconnect
}

proc eco_register {name neighbours} {
  lappend ::new_registers [list [find_inst $name] [lmap neighbour $neighbours {find_inst $neighbour}]]
}

source $::env(ECO_EDITS)
puts "functional eco: [llength $new_cells] cells created, [llength $new_registers] of them registers"

# Sweep the logic that drives nothing now
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]}
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue {}
foreach net $lost_loads {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend queue [[$iterm getInst] getName]
    }
  }
}
while {[llength $queue]} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || ![is_logic $inst] || ![drives_nothing $inst]} {
    continue
  }

  # Lift the mark that keeps hold buffers from repairs, since the cell goes
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm disconnect
      odb::dbNet_destroy $net
      continue
    }
    $iterm disconnect
    $net setDoNotTouch $net_kept
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        lappend queue [[$driver getInst] getName]
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
puts "functional eco: [llength $removed] cells swept"

# Place each new cell at the middle of what it connects to
proc centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

foreach pass {1 2 3} {
  foreach inst $new_cells {
    set point [centre $inst]
    if {$point ne ""} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "functional eco: [$inst getName] connects to nothing placed"
  }
}

# Clock and scan enable of the new registers
# Each takes the leaf clock net and the scan enable of the nearest register of its bank. Those
# nets are kept from repairs, so the mark is lifted for the connection only.
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set clock_nets {}
foreach entry $new_registers {
  lassign $entry register neighbours
  set nearest [lindex $neighbours 0]
  foreach neighbour $neighbours {
    if {[distance $register $neighbour] < [distance $register $nearest]} {
      set nearest $neighbour
    }
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    connect_kept [$register findITerm $pin] $net
    if {$pin eq "CLK"} {
      lappend clock_nets $net
    }
  }
  puts "functional eco: [$register getName] clocked by [[[$register findITerm CLK] getNet] getName] beside [$nearest getName]"
}

# Stitch each new register into a chain of its clock
# It goes behind the register of those chains nearest to it, so that the hop to the register
# after it keeps that hop's hold buffers and no new hop crosses the die.
proc scan_load {net {depth 0}} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      return $pin
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} {
      continue
    }
    set found [scan_load [[[$pin getInst] findITerm Y] getNet] [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc trace_chain {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  set flops [list [[scan_load [$port getNet]] getInst]]
  while {[set pin [scan_load [[[lindex $flops end] findITerm QN] getNet]]] ne ""} {
    lappend flops [$pin getInst]
  }
  return $flops
}

# Chains and their clocks, from the stitch's report of the start
set chain_clocks [dict create]
set handle [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [lrange [split [read $handle] "\n"] 1 end] {
  if {[llength $line] >= 2} {
    dict set chain_clocks [lindex $line 0] [lindex $line 1]
  }
}
close $handle
set chains [dict create]
for {set index $::env(SCAN_FIRST_CHAIN)} {$index < $::env(SCAN_FIRST_CHAIN) + $::env(SCAN_CHAINS)} {incr index} {
  dict set chains $index [trace_chain $index]
}

# Each new register joins a chain of its bank's clock with room for it (600 flops at most),
# behind the register of those chains nearest to it that is no synchronizer stage
set chain_limit 600
set stitched {}
foreach entry $new_registers {
  lassign $entry register neighbours
  set clock ""
  dict for {index flops} $chains {
    if {[lsearch -exact $flops [lindex $neighbours 0]] >= 0} {
      set clock [dict get $chain_clocks $index]
    }
  }
  set chosen ""
  set nearest ""
  dict for {index flops} $chains {
    if {[dict get $chain_clocks $index] ne $clock || [llength $flops] >= $chain_limit} {
      continue
    }
    foreach flop [lrange $flops 0 end-1] {
      if {[string match *_stage* [$flop getName]]} {
        continue
      }
      if {$nearest eq "" || [distance $register $flop] < [distance $register $nearest]} {
        set nearest $flop
        set chosen $index
      }
    }
  }
  if {$chosen eq ""} {
    error "functional eco: no chain of clock '$clock' with room for [$register getName]"
  }
  set flops [dict get $chains $chosen]
  set load [scan_load [[$nearest findITerm QN] getNet]]
  set hop [$load getNet]
  set kept_mark [$hop isDoNotTouch]
  $hop setDoNotTouch 0
  $load disconnect
  $hop setDoNotTouch $kept_mark
  connect_kept [$register findITerm SI] $hop
  connect_kept $load [[$register findITerm QN] getNet]
  set position [lsearch -exact $flops $nearest]
  dict set chains $chosen [linsert $flops [expr {$position + 1}] $register]
  lappend stitched "[$register getName] into chain $chosen ($clock) after [$nearest getName],\
    [llength [dict get $chains $chosen]] flops"
  puts "functional eco: [lindex $stitched end]"
}

# Keep the cells of the start from the repairs
# Only the new cells are sized, and only their nets buffered.
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# Legalize the new cells only
# With ECO_LOCK_REPAIRS = 1 the cells of the start stay locked through the repairs too, since
# the repair's own legalizer shifted five of them by a site or two on the partition's dense
# rows. Release 1.1's top was built without it and moved none.
proc lock_start {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc legalize {} {
  set locked [lock_start]
  detailed_placement
  unlock $locked
  check_placement
}

# Repair the new logic
# Hold is repaired first, and its buffers are kept from the setup repair.
proc buffer_far_loads {} {
  set new_names [dict create]
  foreach inst $::new_cells {
    dict set new_names [$inst getName] 1
  }
  set limit [expr {$::env(ECO_FAR_LOAD_UM) * [$::block getDbUnitsPerMicron]}]
  set far [dict create]
  set drivers [dict create]
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getIoType] ne "OUTPUT"} {
          continue
        }
        set driver [$other getInst]
        if {![dict exists $new_names [$driver getName]] && [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]
            && [distance $driver $inst] > $limit} {
          dict lappend far [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
          dict set drivers [$net getName] $driver
        }
      }
    }
  }
  set micron [$::block getDbUnitsPerMicron]
  set count 0
  dict for {name pins} $far {
    lassign [[dict get $drivers $name] getLocation] x y
    incr count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name $::env(ECO_NAME)_far$count -net_name $::env(ECO_NAME)_far_net$count
    lassign [split [lindex $pins 0] /] load pin
    foreach other [[[[$::block findInst $load] findITerm $pin] getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        lappend ::new_cells [$other getInst]
      }
    }
    puts "functional eco: buffered [llength $pins] far loads of $name beside [[dict get $drivers $name] getName]"
  }
}

proc repair {margin {design 0}} {
  set locked {}
  if {[info exists ::env(ECO_LOCK_REPAIRS)] && $::env(ECO_LOCK_REPAIRS)} {
    set locked [lock_start]
  }

  # Buffer the nets of the new cells that went over the slew or capacitance limit
  # With ECO_REPAIR_DESIGN = 1, because the changed cones can load a kept driver far away, and
  # once, after placement. A kept register more than ECO_FAR_LOAD_UM from a new load gets a
  # buffer beside it for its new loads, since the repair leaves kept drivers as they are. Every
  # other net is marked for the repair, so that it buffers the change alone.
  if {$design && [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
    buffer_far_loads
    set changed_nets [dict create]
    foreach inst $::new_cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set changed_nets [$net getName] 1
        }
      }
    }
    set marked {}
    foreach net [$::block getNets] {
      if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend marked $net
      }
    }
    repair_design
    foreach net $marked {
      $net setDoNotTouch 0
    }
  }
  if {[failing_endpoints min] > 0} {
    source $::env(ECO_HOLD_REPAIR_TCL)
  }
  if {[failing_endpoints max] > 0 || [worst_slack max] < $margin} {
    repair_timing -setup -setup_margin $margin -verbose
  }
  unlock $locked
  legalize
}

# Records of the cells and nets, to find what a round changed
proc cell_records {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc net_records {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Route the nets whose pins changed or moved since the records
# The signal nets of the cells beside each changed cell are taken too, since a new cell can
# leave an untouched pin next to it without access, which stops the router long after it
# started. Clock nets keep their wires.
proc route_changes {cells nets} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  foreach inst $changed {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - 2 * $site_width}]
    set high [expr {[$box xMax] + 2 * $site_width}]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right neighbour
      if {$right < $low || $left > $high || $neighbour eq $inst} {
        continue
      }
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    lappend ::rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "functional eco: [llength $changed] cells changed, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/drc.rpt -verbose 1
}

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::out/$::env(ECO_NAME).spef
  read_parasitics $::out/$::env(ECO_NAME).spef
}

legalize

# Judge and repair the placed change
# The nets of the start keep their extracted wires, and the new ones get estimates.
estimate_parasitics -placement
read_parasitics $results/6_eco.spef
puts "functional eco: placed, [timing_line]"
puts [scene_lines]
repair $::env(ECO_PLACED_SETUP_MARGIN) 1
set placed [timing_line]
puts "functional eco: placed and repaired, $placed"
puts [scene_lines]

# Route the change, then repair what still fails in rounds
set rerouted {}
route_changes $cells_before $nets_before
define_process_corner -ext_model_index 0 X
extract
puts "functional eco: routed, [timing_line]"
# The margin lies below 1.0's own worst slack, so only paths that the change made worse are
# taken.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[failing_endpoints min] == 0 && [worst_slack max] >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
  set cells [cell_records]
  set nets [net_records]
  global_route -start_incremental
  repair $::env(ECO_SETUP_MARGIN)
  route_changes $cells $nets
  extract
  puts "functional eco: after round $round, [timing_line]"
}
check_antennas -report_file $reports/antennas.log
if {![design_is_routed]} {
  error "functional eco: nets are left unrouted"
}
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Figures against the start
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend moved $inst
  }
}
set rerouted [lsort -unique $rerouted]
set after [timing_line]
puts "functional eco: routed, $after"
set scenes_after [scene_lines]
puts $scenes_after

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the chain report again, with the chains as they are now
set handle [open $reports/scan_chains.txt w]
puts $handle "chain\tclock\tflops\tfirst\tlast"
dict for {index clock} $chain_clocks {
  set flops [trace_chain $index]
  puts $handle "$index\t$clock\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
}
close $handle

# Write the database, DEF, netlist and constraints
write_db $out/$::env(ECO_NAME).odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/$::env(ECO_NAME).def
write_verilog $out/$::env(ECO_NAME).v -remove_cells [find_physical_only_masters]
set_mode func
write_sdc -no_timestamp $out/$::env(ECO_NAME).sdc

# Report the change
report_wns -max -digits 1 > $reports/final_wns.txt
report_tns -max -digits 1 >> $reports/final_wns.txt
report_wns -min -digits 1 >> $reports/final_wns.txt
report_tns -min -digits 1 >> $reports/final_wns.txt
report_checks -path_delay max -group_path_count 5 -format end > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/final_paths.txt
set violations 0
set drc [open $reports/drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match -nocase "violation type*" [string trim $line]]} {
    incr violations
  }
}
close $drc
set summary [open $reports/eco.txt w]
puts $summary "functional eco: before, $before"
puts $summary $scenes_before
puts $summary "functional eco: after, $after"
puts $summary $scenes_after
puts $summary "functional eco: placed and repaired, $placed"
puts $summary "functional eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved,\
  [llength $resized] resized, [llength $rerouted] nets routed again, $violations routing violations"
foreach line $stitched {
  puts $summary "functional eco: stitched $line"
}
puts $summary "added: [lsort [lmap inst $added {$inst getName}]]"
puts $summary "removed: [lsort $removed]"
puts $summary "moved: [lsort [lmap inst $moved {$inst getName}]]"
puts $summary "resized: [lsort [lmap inst $resized {$inst getName}]]"
close $summary
puts [read [open $reports/eco.txt]]

# Stream the layout with the cells' and macros' GDS
# The flow's layer file names its LEFs relative to the flow's results folder, where this DEF is
# not, so a copy names them by full path. Without them the signal vias are lost with only a
# warning.
set handle [open $::env(OBJECTS_DIR)/klayout.lyt]
set technology [read $handle]
close $handle
set absolute {}
set position 0
while {[regexp -start $position -indices {<lef-files>([^<]*)</lef-files>} $technology match path]} {
  lassign $path first last
  append absolute [string range $technology $position [expr {$first - 1}]]
  append absolute [file normalize [file join $results [string range $technology $first $last]]]
  set position [expr {$last + 1}]
}
append absolute [string range $technology $position end]
set handle [open $reports/klayout.lyt w]
puts -nonewline $handle $absolute
close $handle
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$out/$::env(ECO_NAME).def -rd in_files=$::env(GDS_FILES) -rd seal_file= \
  -rd out_file=$out/$::env(ECO_NAME).gds -rd tech_file=$reports/klayout.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
