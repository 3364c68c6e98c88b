source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# functional constraints as sign-off reads them, scan_en held at 0
# Once the tree is built, clocks are propagated and the port budgets are
# taken from the mean arrival. The final database is read with its
# extracted parasitics.
unset -nocomplain ::env(QE_SCAN_EN_FREE)
set ::clock_tree_built [expr {$stage ne "3_place"}]
source $::env(QE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

# slack
foreach corner {slow fast} {
  puts $report [format "%-5s worst setup slack %8.1f ps   tns %10.1f ps   worst hold slack %8.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# worst path of each class at the slow corner
# A path is I/O when it starts or ends at a port, a macro path when it starts
# or ends at a register file, and otherwise counts for the unit of its
# endpoint.
proc unit_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set slash [string first / $name]
  return [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
}
set worst {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    set class "io"
  } elseif {[string match fakeregfile* [get_property [get_cells -of_objects $start] ref_name]] ||
            [string match fakeregfile* [get_property [get_cells -of_objects $end] ref_name]]} {
    set class "macro"
  } else {
    set class "reg [unit_of $end]"
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
  }
}
puts $report "\nworst setup path by class, slow corner"
foreach class [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end
  puts $report [format "  %-22s %8.1f ps  %s -> %s" $class $slack $start $end]
}

# scan chains, traced from each scan_in through SI and QN to its scan_out
# Buffers and inverters that repair put on the way are passed through.
proc scan_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set found [scan_next [$output getNet] [expr {$depth - 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}
set chained 0
set broken 0
puts $report "\nscan chains"
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end "nothing"
  while {$net ne "NULL"} {
    lassign [scan_next $net 32] kind item
    if {$kind eq "flop"} {
      incr length
      set net [[$item findITerm QN] getNet]
    } else {
      if {$kind eq "port"} { set end $item }
      break
    }
  }
  puts $report [format "  scan_in\[%d\] %6d flops to %s" $chain $length $end]
  if {$end ne "scan_out\[$chain\]"} {
    utl::warn FLW 109 "scan chain $chain ends at $end"
    incr broken
  }
  incr chained $length
}

# size and flavour
set cells 0
set slvt 0
set scan 0
set gates 0
set std_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDFH* $name]} { incr scan }
  if {[string match ICG* $name]} { incr gates }
}
puts $report "\ninstances            [llength [$block getInsts]]"
puts $report "standard cells       $cells (taps and fill aside)"
puts $report [format "slvt share           %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $report "scan flops           $scan, $chained on chains"
puts $report "clock gates          $gates"
close $report

report_design_area
report_checks -path_delay min -corner fast -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/${stage}_hold.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -unconstrained -path_delay max -corner slow > $::env(REPORTS_DIR)/${stage}_unconstrained.txt
check_setup -verbose > $::env(REPORTS_DIR)/${stage}_check_setup.txt
puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]

# shapes for the layout picture, standard cells by unit
set shapes [open $::env(REPORTS_DIR)/${stage}_shapes.txt w]
proc box_line {kind box micron} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
puts $shapes [box_line die [$block getDieArea] $micron]
puts $shapes [box_line core [$block getCoreArea] $micron]
set west [lindex [[$block findRegion bus_west] getBoundaries] 0]
set east [lindex [[$block findRegion bus_east] getBoundaries] 0]
puts $shapes [format "blockage %.3f %.3f %.3f %.3f" [expr {[$west xMax] / double($micron)}] \
  [expr {[$west yMin] / double($micron)}] [expr {[$east xMin] / double($micron)}] [expr {[$east yMax] / double($micron)}]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { puts $shapes [box_line fence $box $micron] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes [box_line macro [$inst getBBox] $micron]
    continue
  }
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  # an escaped slash belongs to a tree buffer's name, not to a hierarchy
  set name [$inst getName]
  set slash [expr {[regexp -indices {[^\\]/} $name found] ? [lindex $found 1] : -1}]
  set unit [expr {$slash < 0 ? "top" : [regsub -all {\\?\[\d+\\?\]} [string range $name 0 [expr {$slash - 1}]] {}]}]
  puts $shapes [box_line "unit:$unit" [$inst getBBox] $micron]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { puts $shapes [box_line pin $box $micron] }
  }
}
close $shapes

if {$broken || $chained != $scan} {
  utl::error FLW 110 "$broken scan chains are broken, and $chained of $scan scan flops are on chains"
}
