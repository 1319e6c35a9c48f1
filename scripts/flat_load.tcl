# Flat design at one corner

# Read the corner's cell views and the layouts' cells
foreach file $::env(LIBERTY) {
  read_liberty $file
}
foreach file $::env(LEFS) {
  read_lef $file
}

# Link the top with the partition's routed netlist in every copy
foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design -hier $::env(TOP)
set copies $::env(COPIES)

# Read the top's parasitics, then each copy's from the partition's own file
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}

# Take the port reference registers that the top's own run picks
# Without them the SDC would pick each reference nearest the mean over the flat design, which
# the partitions' registers dominate.
set references {}
if {[info exists ::env(REFERENCES)] && $::env(REFERENCES) ne ""} {
  set file [open $::env(REFERENCES)]
  set section ""
  foreach line [split [read $file] "\n"] {
    if {[string match "== *" $line]} {
      set section [string range $line 3 end]
    } elseif {$section eq "references" && [llength $line] == 2} {
      lassign $line clock name
      set ::port_reference($clock) $name
      lappend references $clock $name
    }
  }
  close $file
  if {![llength $references]} {
    error "flat load: no port references in $::env(REFERENCES)"
  }
}

# Read the mode's constraints behind the clock trees
# The parasitics come first, because the SDC picks its port reference registers from the
# clock arrivals that it sees while it is read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
