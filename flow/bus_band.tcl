source [file dirname [info script]]/area.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($micron)}]
set core_ly [expr {[$core yMin] / double($micron)}]
set core_ux [expr {[$core xMax] / double($micron)}]
set core_uy [expr {[$core yMax] / double($micron)}]
set core_width [expr {$core_ux - $core_lx}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($micron)}]
set site_width [expr {[$site getWidth] / double($micron)}]
set halo $::env(MACRO_ROWS_HALO_Y)

proc to_rows {length} {
  upvar row_height row_height
  return [expr {ceil($length / $row_height - 1e-6) * $row_height}]
}

# band height
# The bus runs on M2, M4 and M6 at 60% of their tracks. The M2 track on
# each row edge lies under the follow-pin rail and is not counted.
set bits 0
foreach bterm [$block getBTerms] {
  if {[string match {bus_in*} [$bterm getName]]} { incr bits }
}
set die_height [expr {[[$block getDieArea] dy] / double($micron)}]
set tracks_per_um [expr {-1.0 / $row_height}]
foreach name {M2 M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  set tracks_per_um [expr {$tracks_per_um + [llength [$grid getGridY]] / $die_height}]
}
set band_height [to_rows [expr {$bits / (0.6 * $tracks_per_um)}]]

# south band and bank row below the bus band
set south_area 0.0
set bank_height 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_topk/*} $name]} {
    set south_area [expr {$south_area + [scan_area $inst]}]
  }
  if {[string match {u_accum/*} $name] && [[$inst getMaster] isBlock]} {
    set bank_height [expr {max($bank_height, [[$inst getMaster] getHeight] / double($micron))}]
  }
}
set south_height [to_rows [expr {$south_area / (0.6 * $core_width)}]]
set band_ly [expr {$core_ly + [to_rows [expr {$south_height + $bank_height + 2 * $halo}]]}]
set band_uy [expr {$band_ly + $band_height}]

# fenced columns for the two bus stages
# Stage one holds the flops that bus_in feeds, stage two the flops that
# drive bus_out. Each stage also takes the gate on its clock and the
# inverters on its flops' outputs, so that the wire across the band starts
# at stage one and ends at stage two.
proc inverting {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}
set stages {west {} east {}}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[string match {bus_in*} [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} { dict lappend stages west [$iterm getInst] }
    }
  } elseif {[string match {bus_out*} [$bterm getName]]} {
    set driver [[$net getFirstOutput] getInst]
    while {[inverting $driver]} {
      dict lappend stages east $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      set driver [[$input getFirstOutput] getInst]
    }
    dict lappend stages east $driver
  }
}
foreach stage {west east} {
  foreach flop [dict get $stages $stage] {
    if {[$flop findITerm QN] eq "NULL"} continue
    set gate [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
      dict lappend stages $stage [$gate getInst]
    }
    if {$stage eq "west"} {
      foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [inverting [$iterm getInst]]} { dict lappend stages west [$iterm getInst] }
      }
    }
  }
  dict set stages $stage [lsort -unique [dict get $stages $stage]]
}

set report [open $::env(REPORTS_DIR)/2_bus_band.txt w]
puts $report [format "bus bits            %d" $bits]
puts $report [format "tracks per um       %.1f (M2 M4 M6, rails excluded)" $tracks_per_um]
puts $report [format "band                %.2f to %.2f um, %.2f um high" $band_ly $band_uy $band_height]
puts $report [format "south band          %.2f um" $south_height]

# bus fences
# Placement and its repair added to the fenced cells' area, which took the
# band from the 65% it was sized at to 66.5% in runs r06 and r07, above the
# placer's target of 62%. The fences are now sized at 58%.
set fence_density 0.58
dict for {stage members} $stages {
  set area 0.0
  foreach inst $members { set area [expr {$area + [scan_area $inst]}] }
  set width [expr {ceil($area / ($fence_density * $band_height) / $site_width) * $site_width}]
  if {$stage eq "west"} {
    set lx $core_lx
    set ux [expr {$core_lx + $width}]
    set west_ux $ux
  } else {
    set lx [expr {$core_ux - $width}]
    set ux $core_ux
    set east_lx $lx
  }
  set region [odb::dbRegion_create $block bus_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $micron)}] [expr {round($band_ly * $micron)}] \
    [expr {round($ux * $micron)}] [expr {round($band_uy * $micron)}]
  set group [odb::dbGroup_create $region bus_$stage]
  foreach inst $members { $group addInst $inst }
  puts $report [format "%-4s fence           %.2f to %.2f um, %d cells, %.1f um2" \
    $stage $lx $ux [llength $members] $area]
}

# the rest of the band holds no rows
# Rows are cut rather than covered by a placement blockage, because the
# global placer counts every blockage into the fixed area of each fence.
set band_low [expr {round($band_ly * $micron)}]
set band_high [expr {round($band_uy * $micron)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_high || [$box yMax] <= $band_low} continue
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set west_sites [expr {round(($west_ux * $micron - $x) / $spacing)}]
  set east_x [expr {round($east_lx * $micron)}]
  set east_sites [expr {round(([$box xMax] - $east_x) / $spacing)}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $spacing
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient $direction $east_sites $spacing
  incr cut
}
puts $report [format "rows cut            %d" $cut]
close $report
puts [exec cat $::env(REPORTS_DIR)/2_bus_band.txt]
