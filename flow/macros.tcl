set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($micron)}]
set core_ux [expr {[$core xMax] / double($micron)}]
set core_uy [expr {[$core yMax] / double($micron)}]
set core_cx [expr {($core_lx + $core_ux) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($micron)}]
set halo $::env(MACRO_ROWS_HALO_X)

# The register file pins sit on M4 tracks only when the macro's origin is on
# the M4 pitch, so every row position is rounded down to it.
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set pin_pitch [expr {[lindex [$m4 getGridPatternY 0] 2] / double($micron)}]
set band_ly [expr {[[lindex [[$block findRegion bus_west] getBoundaries] 0] yMin] / double($micron)}]

# macros by unit
set headers {}
set fifo {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  switch -glob -- [$inst getName] {
    u_fetch/* { lappend headers $inst }
    u_fifo/* { lappend fifo $inst }
    u_accum/* { lappend banks $inst }
    default { utl::error FLW 101 "no row for macro [$inst getName]" }
  }
}
proc by_name {insts} {
  return [lmap entry [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $entry 1}]
}
set headers [by_name $headers]
set fifo [by_name $fifo]
set banks [by_name $banks]

# pair channel width
# A channel holds, for both macros that face it, five hold buffers for each
# input that switches and one flop for each signal pin, at 60% density,
# plus the keep-out on both pin edges.
set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set hold_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($micron * $micron)}]
set flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($micron * $micron)}]
set channels {}
foreach inst [concat $headers $fifo $banks] {
  set switching 0
  set signals 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[string match *clk* [[$iterm getMTerm] getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    incr signals
    if {[$iterm isInputSignal]} { incr switching }
  }
  set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
  set side [expr {$switching * 5 * $hold_area + $signals * $flop_area}]
  set width [expr {2 * $side / (0.6 * $height) + 2 * $halo}]
  dict set channels $inst [expr {ceil($width / $site_width) * $site_width}]
}

# rows of pairs
# The first macro of a pair is mirrored, so the pins of both face the channel
# between them. Neighbouring pairs stand back to back.
set report [open $::env(REPORTS_DIR)/2_macros.txt w]
proc row_width {macros channels micron} {
  set width 0.0
  foreach {left right} $macros {
    set width [expr {$width + 2 * [[$left getMaster] getWidth] / double($micron) + [dict get $channels $left]}]
  }
  return $width
}
proc place_row {macros channels micron x y report} {
  foreach {left right} $macros {
    set width [expr {[[$left getMaster] getWidth] / double($micron)}]
    set channel [dict get $channels $left]
    set right_x [expr {$x + $width + $channel}]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
    puts $report [format "%-44s MY %8.3f %8.3f" [$left getName] $x $y]
    puts $report [format "%-44s R0 %8.3f %8.3f  channel %.3f um" [$right getName] $right_x $y $channel]
    set x [expr {$right_x + $width}]
  }
  return $x
}

# north row, flush with the north edge: headers west, fifo centred
set header_height [expr {[[[lindex $headers 0] getMaster] getHeight] / double($micron)}]
set header_y [expr {floor(($core_uy - $header_height) / $pin_pitch) * $pin_pitch}]
set header_end [place_row $headers $channels $micron $core_lx $header_y $report]
set fifo_height [expr {[[[lindex $fifo 0] getMaster] getHeight] / double($micron)}]
set fifo_x [expr {round(($core_cx - [row_width $fifo $channels $micron] / 2) / $site_width) * $site_width}]
set fifo_x [expr {max($fifo_x, $header_end + 2 * $halo)}]
set fifo_y [expr {floor(($core_uy - $fifo_height) / $pin_pitch) * $pin_pitch}]
place_row $fifo $channels $micron $fifo_x $fifo_y $report

# bank row under the bus band, centred
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($micron)}]
set bank_x [expr {round(($core_cx - [row_width $banks $channels $micron] / 2) / $site_width) * $site_width}]
set bank_y [expr {floor(($band_ly - $halo - $bank_height) / $pin_pitch) * $pin_pitch}]
place_row $banks $channels $micron $bank_x $bank_y $report

foreach inst [concat $headers $fifo $banks] {
  $inst setPlacementStatus FIRM
}
close $report
puts [exec cat $::env(REPORTS_DIR)/2_macros.txt]
