set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "1_synth"}]
read_db $results/$stage.odb
set block [ord::get_db_block]

# count by top-level instance
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {CORE_*} [$master getType]] || [string match {ENDCAP*} [$master getType]]} continue
  set name [$inst getName]
  set slash [string first / $name]
  set unit [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
  if {[$master isBlock]} { set unit "(macros)" }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict update units $unit entry {
    dict incr entry cells
    dict incr entry flops [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
    dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
  }
}

set report [open $::env(FLOW_REPORTS)/${stage}_units.txt w]
puts $report [format "%-20s %8s %8s %10s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort -dictionary [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $report [format "%-20s %8d %8d %10.1f" $unit [dict get $entry cells] [dict get $entry flops] [dict get $entry area]]
  incr total_cells [dict get $entry cells]
  incr total_flops [dict get $entry flops]
  set total_area [expr {$total_area + [dict get $entry area]}]
}
puts $report [format "%-20s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
close $report
puts [exec cat $::env(FLOW_REPORTS)/${stage}_units.txt]
