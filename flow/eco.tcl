source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QE_ECO_FROM)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
# the flow's cells only
# The stock steps set these themselves; without them the repair of r13e's
# third routing drew its long-wire and slew buffers as HB1xp67, whose
# edges reached 328 ps at SS (199 slew misses against r13's 153) and took
# setup on the reset's fanout to -70.0 ps.
set_dont_use $::env(DONT_USE_CELLS)

# constraints as after the tree, scan enable free
set ::clock_tree_built 1
source $::env(QE_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics
# The stock final report reads its extraction once for both corners, which
# left fast-corner hold a few ps off sign-off's; reading it for each corner
# does not. The nets that the repair makes or changes have no wires in its
# timing (a placement estimate set ahead of the extraction stopped every
# repair with EST-0104 on r13), so its slacks on them are optimistic.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(QE_ECO_FROM)/6_final.spef
}
foreach corner {slow fast} {
  puts [format "before: %-4s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# placement and connections before the repair
# A net whose pins were moved, resized, added or removed loses its detailed
# wires, so that the router draws it again.
remove_fillers
proc placement_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}

global_route -start_incremental

# clock arrivals at the slow corner and clock edges at the typical corner
set arrival [dict create]
set ports {}
set port_groups [dict create]
set stream [open $::env(QE_ECO_SKEW)]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    SINK { if {[lindex $line 1] eq "clk"} { dict set arrival [lindex $line 4] [lindex $line 3] } }
    PORT {
      lappend ports [lindex $line 2]
      dict lappend port_groups [lindex $line 1] [lindex $line 2]
    }
  }
}
close $stream
if {![llength $ports]} {
  utl::error FLW 123 "$::env(QE_ECO_SKEW) names no port register"
}
set slow_edges {}
set stream [open $::env(QE_ECO_SLEW)]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "SLEW"} { lappend slow_edges [lindex $line 1] }
  set last $line
}
close $stream
if {$last ne "END"} {
  utl::error FLW 124 "$::env(QE_ECO_SLEW) is cut short"
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc db_pin {name} {
  return [sta::sta_to_db_pin [sta::find_pin [regsub -all {([][])} $name {\\\1}]]]
}

# a new driver for some sinks of a clock net, placed among them
proc split_clock_net {name master input sinks} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre_of $sinks] x y
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
  $cell setPlacementStatus PLACED
}

# port registers and their interfaces
# Sign-off counts the registers at the scan ports among the port registers
# in both modes (r13: the first register of chain 2,
# u_accum/g_bank[7].u_bank.write_score[12], stood 57.0 ps ahead of the mean
# at SS), so the ends of the chains join the survey's interface registers.
set scan_ends {}
foreach cell [concat \
  [get_fanout -from [get_ports scan_in*] -endpoints_only -flat -only_cells] \
  [get_fanin -to [get_ports scan_out*] -startpoints_only -flat -only_cells]] {
  set inst [string map {\\ {}} [get_full_name $cell]]
  if {[dict exists $arrival $inst]} { lappend scan_ends $inst }
}
if {![llength $scan_ends]} {
  utl::error FLW 128 "no register found at the scan ports"
}
puts "eco: [llength [lsort -unique $scan_ends]] registers at the scan ports"
set ports [lsort -unique [concat $ports $scan_ends]]
proc mean_of {arrival insts} {
  set times {}
  foreach inst $insts {
    if {[dict exists $arrival $inst]} { lappend times [dict get $arrival $inst] }
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set mean [mean_of $arrival $ports]
set group_means [dict create]
dict for {group insts} $port_groups {
  set group_mean [mean_of $arrival [lsort -unique $insts]]
  if {$group_mean ne ""} { dict set group_means $group $group_mean }
}

# early port registers
# Port registers hung on an upper level of the tree are a buffer early. A
# register more than QE_ECO_PORT_SKEW ps ahead of the mean of all port
# registers, or more than QE_ECO_PORT_LATE ps ahead of the mean of its own
# interface (r13: u_topk/stream_last_accepted 32.7 ps ahead of res_in's at
# SS, against the own check's 30), gets a buffer of its own near it, one for
# each group on one net.
set early [dict create]
proc add_early {inst} {
  upvar early early
  set iterm [db_pin $inst/CLK]
  set name [[$iterm getNet] getName]
  if {[dict exists $early $name] && $iterm in [dict get $early $name]} return
  dict lappend early $name $iterm
}
foreach inst $ports {
  if {![dict exists $arrival $inst]} continue
  if {[dict get $arrival $inst] < $mean - $::env(QE_ECO_PORT_SKEW)} {
    add_early $inst
    puts [format "eco: %s at %.1f ps, %.1f ps ahead of the port mean" $inst \
      [dict get $arrival $inst] [expr {$mean - [dict get $arrival $inst]}]]
  }
}
dict for {group insts} $port_groups {
  if {![dict exists $group_means $group]} continue
  set group_mean [dict get $group_means $group]
  foreach inst [lsort -unique $insts] {
    if {![dict exists $arrival $inst]} continue
    if {[dict get $arrival $inst] < $group_mean - $::env(QE_ECO_PORT_LATE)} {
      add_early $inst
      puts [format "eco: %s at %.1f ps, %.1f ps ahead of the %s mean" $inst \
        [dict get $arrival $inst] [expr {$group_mean - [dict get $arrival $inst]}] $group]
    }
  }
}
set added 0
dict for {name iterms} $early {
  incr added
  split_clock_net clkport_$added $::env(QE_ECO_CLOCK_BUFFER) [$block findNet $name] $iterms
  puts "eco: [llength $iterms] port registers on $name buffered"
}

# late port registers
# A port register more than QE_ECO_PORT_LATE ps after the mean of its
# interface at SS (the own clock skew check allows 30) moves from its leaf
# buffer to the net that feeds the buffer, one level up the tree. In r12
# u_bus_pipe/east_valid stood 35.8 ps after the mean of bus_out and 16 of
# the 74 result registers up to 32.6 ps after theirs.
set moved_up 0
dict for {group insts} $port_groups {
  if {![dict exists $group_means $group]} continue
  set group_mean [dict get $group_means $group]
  foreach inst [lsort -unique $insts] {
    if {![dict exists $arrival $inst]} continue
    if {[dict get $arrival $inst] <= $group_mean + $::env(QE_ECO_PORT_LATE)} continue
    set iterm [db_pin $inst/CLK]
    if {[string match clkport_* [[$iterm getNet] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set parent ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set parent [$pin getNet] }
    }
    if {$parent eq ""} continue
    $iterm disconnect
    $iterm connect $parent
    incr moved_up
    puts [format "eco: %s at %.1f ps, %.1f ps after the %s mean, moved up to %s" $inst \
      [dict get $arrival $inst] [expr {[dict get $arrival $inst] - $group_mean}] $group [$parent getName]]
  }
}
puts "eco: $moved_up late port registers moved up the tree"

# slow clock edges
# A net whose far sinks see too slow an edge gets a copy of its driver,
# placed among them and fed from the same net, so that the sinks keep their
# level of the tree.
set far [dict create]
foreach name $slow_edges {
  set iterm [db_pin $name]
  if {[string match clkport_* [[$iterm getNet] getName]]} continue
  dict lappend far [[$iterm getNet] getName] $iterm
}
set added 0
dict for {name iterms} $far {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set driver_inst [$driver getInst]
  set input ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  lassign [centre_of $iterms] far_x far_y
  lassign [centre_of [list $driver]] near_x near_y
  set moved {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    lassign [centre_of [list $iterm]] x y
    if {hypot($x - $far_x, $y - $far_y) < hypot($x - $near_x, $y - $near_y)} { lappend moved $iterm }
  }
  incr added
  split_clock_net clkcopy_$added [[$driver_inst getMaster] getName] $input $moved
  puts "eco: [llength $moved] of $sinks sinks of $name moved to a copy of its driver"
}

# bank forward registers' clock
# The tree step delays each bank's forward registers to about 50 ps before
# their macro's read clock in steps of 25 ps, estimated from placement. On
# the routed block the macro's copy of the clock can come out later: r23's
# global routing clocked bank 5's macro at 736.1 ps at SS and its forward
# registers at 592.5, so their read data missed setup by up to 41.7 ps. A
# leaf net of forward registers whose data inputs miss the setup margin
# therefore gets a chain of BUFx4, as many as the miss needs at
# QE_ECO_FORWARD_STEP ps each (SS) and as many as the inputs' hold slack
# allows at QE_ECO_FORWARD_HOLD_STEP ps each (FF), four at most. The hold
# repair below then mends the scan inputs that the later clock costs.
set forward_step [expr {$::env(QE_ECO_FORWARD_STEP) * 1.0}]
set forward_hold_step [expr {$::env(QE_ECO_FORWARD_HOLD_STEP) * 1.0}]
set forward_margin [expr {$::env(QE_ECO_SETUP_MARGIN) * 1.0}]
array unset forward_leaf
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_accum/g_bank\[([0-9]+)\]\.u_bank\.forward_} $name]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend forward_leaf([[$clock getNet] getName]) $inst
}
if {![array size forward_leaf]} {
  utl::error FLW 129 "no bank forward register found"
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set forward_buffers 0
set micron [$block getDbUnitsPerMicron]
proc pin_of {inst pin} {
  return [get_pins [[$inst findITerm $pin] getName]]
}
foreach name [lsort [array names forward_leaf]] {
  set setup 1e9
  set hold 1e9
  set launch 1e9
  set clock_pins {}
  foreach inst $forward_leaf($name) {
    lappend clock_pins [pin_of $inst CLK]
    set data [pin_of $inst D]
    set setup [expr {min($setup, [get_property $data slack_max])}]
    set hold [expr {min($hold, [get_property $data slack_min])}]
    foreach pin {Q QN} {
      if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} continue
      set slack [get_property [pin_of $inst $pin] slack_max]
      if {$slack ne ""} { set launch [expr {min($launch, $slack)}] }
    }
  }
  if {$setup >= $forward_margin} continue
  set wanted [expr {int(ceil(($forward_margin - $setup) / $forward_step))}]
  set count [expr {min(4, $wanted, int(floor($hold / $forward_hold_step)),
                       int(floor(($launch - $forward_margin) / $forward_step)))}]
  puts [format "eco: forward clock %s (%d registers): setup %.1f ps, hold %.1f ps, launch %.1f ps, %d of %d buffers" \
    $name [llength $clock_pins] $setup $hold $launch [expr {max(0, $count)}] $wanted]
  if {$count <= 0} continue
  set location [centre_of [lmap inst $forward_leaf($name) { $inst findITerm CLK }]]
  set location [list [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pins -location $location \
      -buffer_name eco_forward_clk_$forward_buffers -net_name eco_forward_clk_net_$forward_buffers
    incr forward_buffers
  }
}
puts "eco: $forward_buffers buffers on bank forward clocks"
sta::worst_slack_cmd max

# repair
# The margin leaves room for the routing of the repaired nets: r12's slew
# misses ran up to 245 ps against the 150 ps limit on routed wires.
if {[catch {repair_design -slew_margin 10 -verbose} message]} {
  puts "design repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin $::env(QE_ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose} message]} {
  puts "hold repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin $::env(QE_ECO_SETUP_MARGIN) -skip_pin_swap -verbose} message]} {
  puts "setup repair stopped: $message"
}
# legalization
# Cells that the repair left alone are locked, so that only new and resized
# cells move and few routed nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to draw again
# A cell swapped for another threshold voltage of the same cell keeps its
# layout, so its nets keep their wires. The nets that the base routing left
# with violations are drawn again as well.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]
}
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [placement_of $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
    set same_cell [expr {[footprint [lindex $old 0]] eq [footprint [lindex $now 0]] && [lrange $old 1 2] eq [lrange $now 1 2]}]
    if {$same_cell && [lindex $old 3] eq [lindex $now 3]} continue
    if {$same_cell} {
      # A cell that stays where it is, with some pins on other nets (a
      # clock pin moved to a new buffer), changes only those nets. In r13's
      # repair, touching every net of such cells made 2,466 nets.
      foreach net [lindex $old 3] { if {$net ni [lindex $now 3]} { dict set touched $net 1 } }
      foreach net [lindex $now 3] { if {$net ni [lindex $old 3]} { dict set touched $net 1 } }
      continue
    }
    lappend changed $name
    foreach net [lindex $old 3] { dict set touched $net 1 }
  } else {
    lappend changed $name
  }
  foreach net [lindex $now 3] { dict set touched $net 1 }
}
dict for {name old} $before {
  foreach net [lindex $old 3] { dict set touched $net 1 }
}
set marked 0
set report $::env(QE_ECO_FROM_REPORTS)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 126 "$report is missing"
}
set stream [open $report]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  if {![dict exists $touched $name] && [$block findNet $name] ne "NULL"} {
    dict set touched $name 1
    incr marked
  }
}
close $stream
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched ($marked from the base routing's violations), $destroyed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# the touched nets, the changed cells and the edited block, for the routing step
set stream [open $::env(RESULTS_DIR)/6_0_eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $stream $name }
}
close $stream
set stream [open $::env(RESULTS_DIR)/6_0_eco_cells.txt w]
foreach name [lsort $changed] { puts $stream $name }
close $stream
puts "eco: [llength $changed] cells new, moved or resized"

# fill ahead of the routing
# The router's pin access works on groups of abutting cells. On the base
# flow's unfilled rows it took 9 minutes on twelve threads (r12); with the
# rows filled the groups are short.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
