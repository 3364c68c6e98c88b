set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($micron)}]
set core_ly [expr {[$core yMin] / double($micron)}]

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top straps, two of each rail on M8 and on M9 under every pad of that rail
source [file dirname [info script]]/bumps.tcl
set top_width 1.6
set top_split 8.0

# no M6 straps across the bus band
# A temporary obstruction keeps pdngen out of the band, and is removed once
# the grid is built so that the bus can use M6 there.
set band [lindex [[$block findRegion bus_west] getBoundaries] 0]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$core xMin] [$band yMin] [$core xMax] [$band yMax]

# standard cell grid
# M6 and M7 straps lie at twice the density that the rows need, because
# they carried about half of the static drop at the north macro row.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
dict for {net first} $bump_first {
  foreach side {-1 1} {
    set centre [expr {$first + $side * $top_split / 2}]
    add_pdn_stripe -grid core -layer M8 -nets $net -width $top_width -pitch $bump_pitch \
      -offset [expr {$centre - $core_ly}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $top_width -pitch $bump_pitch \
      -offset [expr {$centre - $core_lx}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The register files draw their supply on M4 stripes, which a dense row of
# M5 straps ties to the M6 straps of the core grid.
set macro_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_cells} { lappend macro_cells [$master getName] }
}
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
