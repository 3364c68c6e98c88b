# scan chain starts against the mean clock arrival
# For the database of stage SCAN_STAGE (4_cts or 5_1_grt), each chain's
# first flop, reached from its scan input through buffers, with its clock
# arrival at each corner of the session and its offset from the mean
# arrival of its clock there, as the port budgets take it. Sign-off holds
# such a register within 47.15 ps of the mean at every corner, on the
# routed block; this report reads parasitics estimated from placement at
# either stage.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SCAN_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(QE_SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(QE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set means {}
foreach clock {clk clk_reg} {
  dict set means $clock [lindex [::clock_arrival::measure $clock] 2]
}
set report [open $::env(REPORTS_DIR)/${stage}_scan_starts.txt w]
proc report_flop {chain inst} {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    utl::error FLW 119 "chain $chain reaches [$inst getName] ([[$inst getMaster] getName]), which has no CLK pin"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $arrivals]} {
    utl::error FLW 117 "no clock arrival at [$inst getName]/CLK"
  }
  set text ""
  dict for {clock corners} $arrivals {
    dict for {corner time} $corners {
      set mean [dict get $::means $clock $corner]
      append text [format "  %s %s %.1f ps (mean %.1f, %+.1f)" $clock $corner \
        [expr {$time * 1e12}] [expr {$mean * 1e12}] [expr {($time - $mean) * 1e12}]]
    }
  }
  puts $::report "chain $chain [$inst getName]$text"
}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set found 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # buffers and the hold repair's delay cells (HB*)
      if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { set next [$output getNet] }
        }
      } else {
        report_flop $chain $inst
        incr found
      }
    }
    set net $next
  }
  if {$found != 1} {
    utl::error FLW 118 "scan_in\[$chain\] reaches $found flops through its buffers"
  }
}
close $report
