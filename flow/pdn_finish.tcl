source [file dirname [info script]]/bumps.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# band obstruction from the grid step
set band [lindex [[$block findRegion bus_west] getBoundaries] 0]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == [$band yMin] && [$box yMax] == [$band yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# top straps under every pad
# Each pad must cover straps of its own rail on both M8 and M9. Every
# crossing of those straps under the pad is one feed point for the drop
# analysis.
set failures 0
set pads 0
set report [open $::env(REPORTS_DIR)/2_bump_sources.txt w]
dict for {net first} $bump_first {
  set straps {M8 {} M9 {}}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      dict lappend straps $layer [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
  }
  set points {}
  for {set x $first} {$x * $micron < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y * $micron < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
      set columns {}
      foreach strap [dict get $straps M9] {
        lassign $strap lx ly ux uy
        if {abs(($lx + $ux) / 2 - $x) <= $bump_pad / 2} { lappend columns $strap }
      }
      set rows {}
      foreach strap [dict get $straps M8] {
        lassign $strap lx ly ux uy
        if {abs(($ly + $uy) / 2 - $y) <= $bump_pad / 2} { lappend rows $strap }
      }
      set crossings 0
      foreach column $columns {
        lassign $column column_lx column_ly column_ux column_uy
        set cx [expr {($column_lx + $column_ux) / 2}]
        foreach row $rows {
          lassign $row row_lx row_ly row_ux row_uy
          set cy [expr {($row_ly + $row_uy) / 2}]
          if {$column_ly <= $cy && $column_uy >= $cy && $row_lx <= $cx && $row_ux >= $cx} {
            lappend points [format {["M9", %.3f, %.3f]} $cx $cy]
            incr crossings
          }
        }
      }
      incr pads
      if {!$crossings} {
        utl::warn FLW 104 "$net pad at ($x, $y) has no crossing of M8 and M9 straps of its rail"
        incr failures
      }
    }
  }
  puts $report "sources.$net = \[[join $points {, }]\]"
}
close $report
if {$failures} {
  utl::error FLW 105 "$failures of $pads pads lack straps of their rail"
}
utl::info FLW 108 "All $pads pads cover M8 and M9 straps of their rail."
