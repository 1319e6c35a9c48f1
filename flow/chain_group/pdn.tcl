# chain_group power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the cell rails. M5 straps run north to south and M6 straps east to west,
# both every 5.4 um (20 rows), and the M6 straps are the block's supply pins, which the top's
# M7 straps reach from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# The SRAMs and the register file have their supply on M4 stripes that span the macro from
# east to west. Each master gets its own M5 straps every 1.08 um, which replace the core's
# straps over the macro and its halo, so that every M4 stripe takes several vias and every
# core M6 strap that crosses the macro takes a two-cut via from each M5 strap.
# The straps are centred on the macro and stay at least 0.5 um inside both edges, clear of
# the signal pins on the M4 edge in either orientation.
# The macro grids draw no M6 of their own, because that would cut the core's M6 straps,
# which are the block's supply pins, at every macro.
set macro_strap_width 0.12
set macro_strap_spacing 0.072
set macro_strap_pitch 1.08
set macro_strap_margin 0.5
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
    set macro_width([$master getName]) [expr {double([$master getWidth]) / $microns}]
  }
}

foreach master $macro_masters {
  # centre the straps on the macro
  set pair [expr {2 * $macro_strap_width + $macro_strap_spacing}]
  set count [expr {int(floor(($macro_width($master) - 2 * $macro_strap_margin - $pair) / $macro_strap_pitch)) + 1}]
  set span [expr {($count - 1) * $macro_strap_pitch + $pair}]
  set offset [expr {($macro_width($master) - $span) / 2 + $macro_strap_width / 2}]
  puts "macro grid $master: $count strap pairs, offset [format %.3f $offset] um"

  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $master -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset [format %.3f $offset]
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}
