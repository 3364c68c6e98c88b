source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures 0
proc report {item ok figure {text ""}} {
  global failures
  if {!$ok} { incr failures }
  puts [string trim "[expr {$ok ? "PASS" : "FAIL"}] $item $figure $text"]
}

proc sample {names {count 3}} {
  set names [lsort -dictionary $names]
  set more [expr {[llength $names] > $count ? " and [expr {[llength $names] - $count}] more" : ""}]
  return "[join [lrange $names 0 [expr {$count - 1}]] {, }]$more"
}

# database
set database [expr {[info exists ::env(CI_ODB)] ? $::env(CI_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
if {![file isfile $database]} {
  report database 0 missing "no placed database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} {
  report macros 0 none "no macro instances in $database"
}

# macros inside the core
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
report macro_inside [expr {[llength $macros] && ![llength $outside]}] [llength $outside] \
  [expr {[llength $outside] ? "outside the core: [sample $outside]" : "macros outside the core"}]

# macro grid
# ASAP7 has a 1 nm manufacturing grid at 1000 units a micron, which every
# coordinate meets, so every signal pin is also held to the tracks of its
# layer. The floorplan places the register files so that their M4 pins sit
# on M4 tracks.
proc on_tracks {grid direction centre} {
  set horizontal [expr {$direction eq "HORIZONTAL"}]
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set pattern 0} {$pattern < $count} {incr pattern} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $pattern] : [$grid getGridPatternX $pattern]}] origin lines step
    set offset [expr {$centre - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} { return 1 }
  }
  return 0
}
set manufacturing [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
    lappend off_grid "$name off the [expr {$manufacturing / double($micron)}] um grid"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {$mpin eq ""} continue
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    set direction [$layer getDirection]
    set centre [expr {$direction eq "HORIZONTAL" ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    if {$grid eq "NULL" || ![on_tracks $grid $direction $centre]} {
      lappend off_grid "$name/[[$iterm getMTerm] getName] off the [$layer getName] tracks"
      break
    }
  }
}
report macro_grid [expr {[llength $macros] && ![llength $off_grid]}] [llength $off_grid] \
  [expr {[llength $off_grid] ? [sample $off_grid] : "macros off the manufacturing grid or their pin tracks"}]

# macro overlaps
set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $first] getName] with [[lindex $macros $second] getName]"
    }
  }
}
report macro_overlap [expr {[llength $macros] && ![llength $overlaps]}] [llength $overlaps] \
  [expr {[llength $overlaps] ? [sample $overlaps 2] : "overlapping macro pairs"}]

# macro orientation and status
# OpenDB keeps the FIXED of DEF as FIRM, and writes LOCKED as FIXED too.
set turned {}
set loose {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend turned "[$inst getName] [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
}
report macro_orientation [expr {[llength $macros] && ![llength $turned]}] [llength $turned] \
  [expr {[llength $turned] ? [sample $turned] : "macros in other orientations than R0 or MY"}]
report macro_fixed [expr {[llength $macros] && ![llength $loose]}] [llength $loose] \
  [expr {[llength $loose] ? "not FIXED: [sample $loose]" : "macros not FIXED"}]

# supply pins
# Cells that global placement adds have no supply connection until the
# grid's connection rules are applied again.
set open_before 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_before }
  }
}
global_connect
set wrong {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$name ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on $name"
    }
  }
}
report supply_pins [expr {$pins && ![llength $wrong]}] "[expr {$pins - [llength $wrong]}]/$pins" \
  [expr {[llength $wrong] ? [sample $wrong] : "on VDD and VSS, $open_before joined by global_connect"}]

# supply grid
# Standard cells are not on rows before legalization, so only the grid and
# the fixed macros are traced.
foreach net {VDD VSS} {
  set item "grid_[string tolower $net]"
  if {[$block findNet $net] eq "NULL"} {
    report $item 0 missing "no net $net"
    continue
  }
  utl::teeStringBegin
  set broken [catch {check_power_grid -net $net -floorplanning} message]
  set found [regexp -all -inline -line {Unconnected .*$} [utl::teeStringEnd]]
  if {$broken} {
    report $item 0 [llength $found] "check_power_grid -floorplanning: [expr {[llength $found] ? [sample $found 2] : $message}]"
  } else {
    report $item 1 0 "unconnected shapes (check_power_grid -floorplanning)"
  }
}

# functional constraints as sign-off reads them, scan_en held at 0
unset -nocomplain ::env(QE_SCAN_EN_FREE)
set constraints [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : $::env(SDC_FILE)}]
utl::teeStringBegin
set read_failed [catch {read_sdc $constraints} message]
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
if {$read_failed} {
  report sdc_matches 0 stopped "read_sdc $constraints: $message"
} else {
  report sdc_matches [expr {![llength $warnings]}] [llength $warnings] \
    [expr {[llength $warnings] ? [sample $warnings 2] : "warnings from read_sdc $constraints"}]
}

# endpoints
if {$read_failed} {
  report unconstrained 0 unknown "the constraints were not read"
} else {
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]
  set found [sta::redirect_string_end]
  set headlines [regexp -all -inline -line {^Warning: .*$} $found]
  set names [regexp -all -inline -line {^  \S.*$} $found]
  report unconstrained [expr {$clean && ![llength $headlines]}] [llength $names] \
    [expr {[llength $headlines] ? "[join $headlines { }] [sample [lmap name $names {string trim $name}]]" : "unconstrained endpoints, unclocked registers and ports without delay"}]
}

exit [expr {$failures > 0}]
