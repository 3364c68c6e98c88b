# scan chains in clock order
# The chains are stitched by location before the tree exists, so a scan
# hop often runs from an early leaf to a late one. In run r08 such hops
# took 6,595 of the 9,141 hold buffers. Each chain keeps its flops and its
# last flop, and is walked again from its latest leaves to its earliest, in
# bins of 15 ps, nearest leaf first within a bin and nearest flop first
# within a leaf, so that every hop between bins goes from a later clock to
# an earlier one.
# The scan input is timed at the mean clock arrival, and sign-off holds the
# register behind a port within 5% of the period (47.15 ps) of the mean at
# every corner, so the chain starts on a leaf within 20 ps of the mean at
# both corners of this session, and on one of its earliest such leaves,
# then goes to the latest leaves, a hop that hold repair can mend. Where no
# leaf of a chain lies that near, the leaf nearest the mean is taken.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set latency_bin 15e-12

proc leaf_latency {iterm} {
  set pin [get_pins [$iterm getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners slow]} { return [dict get $corners slow] }
  }
  utl::error FLW 112 "no clock arrival at [$iterm getName]"
}

# the farthest that a leaf lies from its clock's mean arrival, as the port
# budgets take it, over the corners
set ::clock_means {}
set port_window 20e-12
proc mean_offset {iterm} {
  set pin [get_pins [$iterm getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $arrivals]} {
    utl::error FLW 113 "no clock arrival at [$iterm getName]"
  }
  set offset 0
  dict for {clock corners} $arrivals {
    if {![dict exists $::clock_means $clock]} {
      lassign [::clock_arrival::measure $clock] name pins means
      if {![dict size $means]} {
        utl::error FLW 114 "no mean arrival of clock $clock"
      }
      dict set ::clock_means $clock $means
    }
    dict for {corner mean} [dict get $::clock_means $clock] {
      if {![dict exists $corners $corner]} {
        utl::error FLW 115 "no arrival of $clock at [$iterm getName] at corner $corner"
      }
      set offset [expr {max($offset, abs([dict get $corners $corner] - $mean))}]
    }
  }
  return $offset
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc nearest_first {items point} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      lassign [lindex $item 0] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 1]
    set point [lindex $item 0]
    set items [lreplace $items $best $best]
  }
  return [list $order $point]
}

# chain members as stitched
set chains {}
set file [open $::env(REPORTS_DIR)/3_scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [$block findInst [string trim $line]]
  }
}
close $file

set old_nets {}
set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
dict for {chain members} $chains {
  set last [lindex $members end]
  set leaves {}
  foreach inst [lrange $members 0 end-1] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }

  # leaves by bin, latest first
  set keyed {}
  dict for {net insts} $leaves {
    lappend keyed [list [leaf_latency [[lindex $insts 0] findITerm CLK]] $net]
  }
  set keyed [lsort -real -decreasing -index 0 $keyed]
  set latest [lindex $keyed 0 0]
  set bins {}
  foreach entry $keyed {
    lassign $entry latency net
    dict lappend bins [expr {int(($latest - $latency) / $latency_bin)}] $net
  }

  # walk
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set point [list [$box xMin] [$box yMin]]
  # first leaf: of the leaves within the window, those of the earliest bin,
  # nearest the scan input first; else the leaf nearest the mean
  set window {}
  set nearest ""
  foreach entry $keyed {
    lassign $entry latency net
    set offset [mean_offset [[lindex [dict get $leaves $net] 0] findITerm CLK]]
    set bin [expr {int(($latest - $latency) / $latency_bin)}]
    if {$offset <= $port_window} {
      dict lappend window $bin [list $net $offset]
    }
    if {$nearest eq "" || $offset < [lindex $nearest 2]} {
      set nearest [list $bin $net $offset]
    }
  }
  if {[dict size $window]} {
    set first_bin [lindex [lsort -integer [dict keys $window]] end]
    set items [lmap entry [dict get $window $first_bin] {list [centre [dict get $leaves [lindex $entry 0]]] [lindex $entry 0]}]
    set first_leaf [lindex [lindex [nearest_first $items $point] 0] 0]
    foreach entry [dict get $window $first_bin] {
      if {[lindex $entry 0] eq $first_leaf} { set first_offset [lindex $entry 1] }
    }
  } else {
    lassign $nearest first_bin first_leaf first_offset
  }
  set items [lmap inst [dict get $leaves $first_leaf] {list [$inst getLocation] $inst}]
  set first [lindex [lindex [nearest_first $items $point] 0] 0]
  set rest [lsearch -all -inline -not -exact [dict get $leaves $first_leaf] $first]
  if {[llength $rest]} {
    dict set leaves $first_leaf $rest
  } else {
    dict set bins $first_bin [lsearch -all -inline -not -exact [dict get $bins $first_bin] $first_leaf]
  }
  set point [$first getLocation]
  set order [list $first]
  foreach bin [lsort -integer [dict keys $bins]] {
    set items [lmap net [dict get $bins $bin] {list [centre [dict get $leaves $net]] $net}]
    lassign [nearest_first $items $point] nets point
    foreach net $nets {
      set items [lmap inst [dict get $leaves $net] {list [$inst getLocation] $inst}]
      lassign [nearest_first $items $point] insts point
      lappend order {*}$insts
    }
  }
  lappend order $last

  # stitch again
  # The chain starts behind the scan input's port buffer, the net that the
  # first flop of the stitched chain reads.
  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts $report "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\], [dict size $leaves] leaves in [dict size $bins] bins"
  puts [format "chain %d starts on %s, %.1f ps at most from the mean clock arrival" \
    $chain [$first getName] [expr {$first_offset * 1e12}]]
  foreach inst $order { puts $report "  [$inst getName]" }
}
close $report

# buffers left without a load
set removed 0
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set nets [lsort -unique $next]
}
utl::info FLW 111 "Restitched [dict size $chains] scan chains in clock order, $removed scan buffers removed."
