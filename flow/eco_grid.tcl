# top mesh on the routed block
# M8 and M9 carry no signals, so their straps are replaced in place by a
# denser mesh of the same strap width, with the pads still over straps of
# their own rail. The feed points under each pad go to the reports.
source [file dirname [info script]]/bumps.tcl
set top_width 1.6
set mesh_pitch [expr {$bump_pitch / 9}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set via_m7_m8 [$block findVia via7_8_544_1600_21_7_78_78]
set via_m8_m9 [$block findVia via8_9_1600_1600_14_14_114_114]
if {$via_m7_m8 eq "NULL" || $via_m8_m9 eq "NULL"} {
  utl::error FLW 120 "the grid's M7 to M8 or M8 to M9 via is missing"
}
set half [expr {round($top_width * $micron) / 2}]

# old straps, their vias and pins
foreach net {VDD VSS} {
  set stripes($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] in {M8 M9}} { odb::dbSBox_destroy $box }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        odb::dbSBox_destroy $box
      } elseif {$layer eq "M7" && [$box yMax] - [$box yMin] > 10 * $micron} {
        lappend stripes($net) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          odb::dbBPin_destroy $pin
          break
        }
      }
    }
  }
}

# new mesh
# Straps of the two rails alternate at half the mesh pitch, which divides
# the bump pitch, so every pad lies over three straps of its rail each way.
set offsets [dict create VDD 0.0 VSS 0.5]
set vias 0
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set port [lindex [[$block findNet $net] getBTerms] 0]
  set first [dict get $bump_first VDD]
  set columns {}
  set rows {}
  for {set k -20} {$k * $mesh_pitch < [$die xMax] / double($micron) + [$die yMax] / double($micron)} {incr k} {
    set centre [expr {round(($first + ($k + [dict get $offsets $net]) * $mesh_pitch) * $micron)}]
    if {$centre - $half >= [$core xMin] && $centre + $half <= [$core xMax]} { lappend columns $centre }
    if {$centre - $half >= [$core yMin] && $centre + $half <= [$core yMax]} { lappend rows $centre }
  }
  foreach x $columns {
    odb::dbSBox_create $swire [$tech findLayer M9] [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax] STRIPE
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax]
    $pin setPlacementStatus FIRM
  }
  foreach y $rows {
    odb::dbSBox_create $swire [$tech findLayer M8] [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
    foreach x $columns {
      odb::dbSBox_create $swire $via_m8_m9 $x $y STRIPE
    }
    foreach stripe $stripes($net) {
      lassign $stripe x low high
      if {$y - $half >= $low && $y + $half <= $high} {
        odb::dbSBox_create $swire $via_m7_m8 $x $y STRIPE
        incr vias
      }
    }
  }
  set mesh($net) [list $columns $rows]
  utl::info FLW 121 "$net mesh: [llength $columns] M9 and [llength $rows] M8 straps"
}
utl::info FLW 122 "$vias M7 to M8 vias"

# feed points
set report [open $::env(REPORTS_DIR)/6_bump_sources.txt w]
foreach net {VDD VSS} {
  lassign $mesh($net) columns rows
  set points {}
  for {set pad_x [dict get $bump_first $net]} {$pad_x * $micron < [$die xMax]} {set pad_x [expr {$pad_x + $bump_pitch}]} {
    for {set pad_y [dict get $bump_first $net]} {$pad_y * $micron < [$die yMax]} {set pad_y [expr {$pad_y + $bump_pitch}]} {
      foreach x $columns {
        if {abs($x / double($micron) - $pad_x) > $bump_pad / 2} continue
        foreach y $rows {
          if {abs($y / double($micron) - $pad_y) > $bump_pad / 2} continue
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
        }
      }
    }
  }
  puts $report "sources.$net = \[[join $points {, }]\]"
}
close $report
