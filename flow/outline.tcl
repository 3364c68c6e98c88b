source [file dirname [info script]]/area.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set utilization 0.52
set aspect 1.2
set margin 2.16

# placement grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]

# synthesized area, with every plain flop counted as its scan twin
# Buffers are left out, since the floorplan and global placement remove them.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match BUF* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  set scan_area [expr {$scan_area + [scan_area $inst] - $area}]
}

# core from utilization and aspect ratio
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width * $aspect / $row_height) * $row_height}]

# frozen outline
# The core was frozen with the RTL at the size derived above from the
# synthesis of run r06. The derivation is still reported, so that a later
# netlist shows how far it has moved from the frozen utilization.
set frozen_width 172.260
set frozen_height 206.820
set derived_width $width
set derived_height $height
set width $frozen_width
set height $frozen_height
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "standard cells      %10.1f um2" $cell_area]
puts $report [format "scan flop increase  %10.1f um2" $scan_area]
puts $report [format "macros              %10.1f um2" $macro_area]
puts $report [format "derived core        %10.3f x %.3f um" $derived_width $derived_height]
puts $report [format "core (frozen)       %10.3f x %.3f um" $width $height]
puts $report [format "utilization         %10.1f %%" \
  [expr {100 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]
puts $report "die area            $::env(DIE_AREA)"
puts $report "core area           $::env(CORE_AREA)"
close $report
puts [exec cat $::env(REPORTS_DIR)/2_outline.txt]
