set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($micron)}]
set die_uy [expr {[$die yMax] / double($micron)}]
set core [$block getCoreArea]
set core_cx [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set pin_depth 0.384

# pins spread evenly over a stretch of one edge
# Pins take the layers in turn, each on the track of its layer nearest to
# its even share of the stretch.
proc spread {names edge low high layers} {
  upvar tech tech block block micron micron die_ux die_ux die_uy die_uy pin_depth pin_depth
  set count [llength $names]
  set step [expr {($high - $low) / max($count, 1)}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $along * $micron) < abs($best - $along * $micron)} { set best $track }
    }
    set along [expr {$best / double($micron)}]
    set width [expr {[$layer getWidth] / double($micron)}]
    switch $edge {
      west { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      east { set location [list [expr {$die_ux - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
      north { set location [list $along [expr {$die_uy - $pin_depth / 2}]]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc bus {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# response bus across the band, bit i at the same height on both edges
set band [lindex [[$block findRegion bus_west] getBoundaries] 0]
set band_cy [expr {([$band yMin] + [$band yMax]) / 2.0 / $micron}]
set names [lmap bterm [$block getBTerms] {$bterm getName}]
set bits [llength [lsearch -all $names {bus_in*}]]
set span 40.0
spread [bus bus_in 0 [expr {$bits - 1}]] west [expr {$band_cy - $span / 2}] [expr {$band_cy + $span / 2}] {M4 M6}
spread [bus bus_out 0 [expr {$bits - 1}]] east [expr {$band_cy - $span / 2}] [expr {$band_cy + $span / 2}] {M4 M6}

# axi read port over the fifo row
# Read data bits lie over the channel of the pair that stores them, the
# address and control pins just west of the row.
set fifo {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_fifo/* [$inst getName]]} { lappend fifo $inst }
}
set fifo [lmap entry [lsort -dictionary -index 0 [lmap inst $fifo {list [$inst getName] $inst}]] {lindex $entry 1}]
set data_bits [llength [lsearch -all $names {axi_rdata*}]]
set width [expr {$data_bits / ([llength $fifo] / 2)}]
set part 0
foreach {left right} $fifo {
  set low [expr {[[$left getBBox] xMin] / double($micron)}]
  set high [expr {[[$right getBBox] xMax] / double($micron)}]
  spread [bus axi_rdata [expr {$part * $width}] [expr {($part + 1) * $width - 1}]] north $low $high {M5 M7}
  incr part
}
set control [concat axi_arvalid axi_arready [bus axi_araddr 0 39] [bus axi_arlen 0 7] \
  axi_rvalid axi_rready [bus axi_rresp 0 1] axi_rlast]
set row_lx [expr {[[[lindex $fifo 0] getBBox] xMin] / double($micron)}]
spread $control north [expr {$row_lx - [llength $control] * 0.192 / 2}] $row_lx {M5 M7}

# south edge: results west of the clock, register port east of it
set pitch 0.384
spread clk south $core_cx $core_cx {M5}
set west [concat [bus scan_in 0 15] [bus res_data 0 63] res_ready res_valid rst_n]
spread $west south [expr {$core_cx - ([llength $west] + 1) * $pitch}] [expr {$core_cx - $pitch}] {M5 M7}
set east [concat clk_reg rst_reg_n reg_req reg_we reg_ack [bus reg_addr 0 7] [bus reg_wdata 0 31] \
  [bus reg_rdata 0 31] scan_en [bus scan_out 0 15]]
spread $east south [expr {$core_cx + $pitch}] [expr {$core_cx + ([llength $east] + 1) * $pitch}] {M5 M7}

# every pin placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 103 "pin [$bterm getName] has no place"
  }
}
