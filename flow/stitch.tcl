set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains 16
set column_width 5.0

# clock port behind a clock pin, through gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      return ""
    }
  }
  return ""
}

# a flop whose data comes from the other clock within a few gates is the
# first stage of a synchronizer
proc first_stage {flop domain} {
  upvar domains domains
  set frontier [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $domains [$inst getName]]} {
        if {[dict get $domains [$inst getName]] ne $domain} { return 1 }
        continue
      }
      if {[[$inst getMaster] isSequential]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
      }
    }
    set frontier $next
  }
  return 0
}

# scan flops by clock
set domains {}
set flops {clk {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk clk_reg}} {
    utl::error FLW 106 "scan flop [$inst getName] is clocked from '$port'"
  }
  dict set domains [$inst getName] $port
  dict lappend flops $port $inst
}

# order by location
# Chain 0 takes the clk_reg flops. The clk flops are cut into horizontal
# stripes of equal count, one a chain, and each stripe is walked in columns
# of 5 um, up one column and down the next.
proc walk {insts} {
  upvar micron micron column_width column_width
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $micron / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set order [list [walk [dict get $flops clk_reg]]]
set by_height [lmap entry [lsort -integer -index 0 [lmap inst [dict get $flops clk] {
  list [lindex [$inst getLocation] 1] $inst
}]] {lindex $entry 1}]
set count [llength $by_height]
for {set chain 1} {$chain < $chains} {incr chain} {
  set first [expr {($chain - 1) * $count / ($chains - 1)}]
  set last [expr {$chain * $count / ($chains - 1) - 1}]
  lappend order [walk [lrange $by_height $first $last]]
}

# port buffers
# Every port needs a buffer of its own (sign-off's electrical check): r11's
# sign-off found scan_in[4], [5], [10] and [11] wired straight to a flop's
# scan input and scan_out[0] to a net that also feeds logic. Each scan port
# therefore gets a buffer, placed inside the core next to its pin, and the
# chain starts at the buffer's output or ends at its input.
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {bterm from chain {to ""}} {
  upvar block block core core port_buffer_master master
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name [string map {[ _ ] ""} [$bterm getName]]_buffer
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$to eq ""} {
    set to [odb::dbNet_create $block "${name}_out"]
  }
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  return $to
}

# stitch
# SDFH has QN only, so the data inverts at every flop of a chain.
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $members $last]
    if {![first_stage $inst [dict get $domains [$inst getName]]]} break
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [port_buffer $scan_in [$scan_in getNet] $chain]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
  }
  set out_net [odb::dbNet_create $block "scan_out_buffered\[$chain\]"]
  $scan_out connect $out_net
  port_buffer $scan_out $previous $chain $out_net

  puts $report "chain $chain [dict get $domains [[lindex $members 0] getName]] [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $members { puts $report "  [$inst getName]" }
}
close $report
utl::info FLW 107 "Stitched $chains scan chains: [llength [dict get $flops clk_reg]] clk_reg and $count clk flops."
