set block [ord::get_db_block]

# leaf nets below a clock net that clock flops, with their first flop
proc clock_leaves {net} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match "BUF*" $name] && ![string match "INV*" $name]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      incr buffers
      lappend leaves {*}[clock_leaves [$output getNet]]
    }
  }
  if {$buffers > 0} {
    return $leaves
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match "ICG*" [$master getName]]} {
      return [list [list $net $iterm]]
    }
  }
  return {}
}

proc slow_latency {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  if {$pin eq ""} { return "" }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} { return "" }
  return [dict get $arrivals clk slow]
}

# latencies of the built tree
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/cts_trim.tcl

# macro clock pins on the register tree
# Of the leaves of a macro's own gate tree whose latency lies within 15 ps
# of the tree's median, the one whose driver is nearest is taken. A copy of
# that leaf's buffer, driven from the same net and placed at the macro's
# clock pins, then clocks the macro, so a tree whose leaves all lie far off
# (the FIFO's) does not reach the macro over a long wire.
sta::worst_slack_cmd max
foreach entry $::macro_clock_pins {
  lassign $entry iterm name
  set leaves {}
  set latencies {}
  foreach leaf [clock_leaves [$block findNet $name]] {
    lassign $leaf net flop
    set latency [slow_latency $flop]
    if {$latency eq ""} continue
    lappend leaves [list $net $latency]
    lappend latencies $latency
  }
  if {![llength $leaves]} {
    error "no timed register leaf below $name for [[$iterm getInst] getName]"
  }
  set latencies [lsort -real $latencies]
  set median [lindex $latencies [expr {[llength $latencies] / 2}]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net latency
    if {abs($latency - $median) > 15e-12} continue
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_latency $latency
    }
  }
  set macro [$iterm getInst]
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {![info exists macro_buffer($macro)]} {
    set name "clkbuf_macro_[llength [array names macro_buffer]]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach pin [$leaf_buffer getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet] }
      if {[$pin isOutputSignal]} { [$buffer findITerm [[$pin getMTerm] getName]] connect $net }
    }
    set macro_buffer($macro) $net
  }
  $iterm connect $macro_buffer($macro)
  puts "[$macro getName]/[[$iterm getMTerm] getName] beside [$best getName] at [format %.1f [expr {$best_latency * 1e12}]] ps, median [format %.1f [expr {$median * 1e12}]] ps"
}
global_connect
source [file dirname [info script]]/restitch.tcl

# constraints again, now against the built tree
# The port budgets are taken from the mean arrival of each clock's
# registers, which only exists once the tree is built.
set ::clock_tree_built 1
source $::env(QE_SDC)
estimate_parasitics -placement
report_clock_min_period

# bank macros' write clock
# A bank's read-modify-write runs from the macro's read data through the
# adder into its own write data within one cycle, and no move of the shared
# clock copy changes that path. Each bank macro's write clock is therefore
# taken through BUFx4 after its read clock, one at a time, until that path
# has 20 ps, five at most. A BUFx2 there added about 90 ps at SS into the
# clock pin (run r19), which the write data's hold then paid for. The
# register file has no check between its two clocks, and a read of the word
# written in the same cycle is already taken from the forward register.
set write_delay_target 20
set write_delay_buffers 0
set micron [$block getDbUnitsPerMicron]
proc read_modify_write_slack {macro} {
  set read_clock ""
  set write_inputs {}
  foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "rclk"} { set read_clock $pin }
    if {[string match "wdata_in*" $port]} { lappend write_inputs $pin }
  }
  return [get_property [find_timing_paths -from $read_clock -to $write_inputs -path_delay max -group_path_count 1] slack]
}
sta::worst_slack_cmd max
foreach macro [array names macro_buffer] {
  if {![string match "u_accum/*" [$macro getName]]} continue
  set write_clock [get_pins [[$macro findITerm wclk] getName]]
  lassign [[$macro findITerm wclk] getAvgXY] found x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set before [read_modify_write_slack $macro]
  set slack $before
  set count 0
  while {$slack < $write_delay_target && $count < 5} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $write_clock] -location $location \
      -buffer_name bank_wclk_$write_delay_buffers -net_name bank_wclk_net_$write_delay_buffers
    incr write_delay_buffers
    incr count
    estimate_parasitics -placement
    set slack [read_modify_write_slack $macro]
  }
  puts [format "bank write clock %s: read data to write data %.1f ps, %d buffers, then %.1f ps" [$macro getName] $before $count $slack]
}
global_connect
estimate_parasitics -placement

# macro clock skew
# A macro whose clock copy sits at the tree's median latency comes out 35
# to 70 ps late at SS, since its copy is fed over a long wire (run r09).
# The fakeregfile wants 50 ps of hold on every input, so that lateness
# cost about 11,000 hold buffers at the macro inputs, while the header
# macros' read data missed setup. Each copy is therefore moved up its own
# buffer chain by as much as the macro's input setup slack allows, far
# enough to clear the hold misses or its output setup misses, whichever
# needs more, but never across a clock gate.
# The input setup slack that bounds the advance is taken over the paths
# from registers and ports only. A bank's read-modify-write runs from the
# macro's read data through the adder to its own write data; both ends
# share the copy's clock, so moving the copy leaves that path as it is,
# and with it in the bound the bank macros got no advance at all (run r17:
# input setup about 0 ps, read data -122 to -169 ps into the forward
# register, input hold -105 to -151 ps).
set macro_setup_reserve 40e-12
set macro_hold_target 15e-12
set ::register_starts [all_inputs]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match "fakeregfile*" [get_property [get_cells -of_objects $pin] ref_name]]} { lappend ::register_starts $pin }
}
proc macro_pin_slacks {macro} {
  set setup_in 1; set setup_out 1; set hold_in 1
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
    if {[get_property $pin is_clock]} continue
    set setup [get_property $pin slack_max]
    if {$setup eq ""} continue
    set setup [expr {$setup * 1e-12}]
    if {[get_property $pin direction] eq "input"} {
      set hold [expr {[get_property $pin slack_min] * 1e-12}]
      set hold_in [expr {min($hold_in, $hold)}]
      lappend inputs $pin
    } else {
      set setup_out [expr {min($setup_out, $setup)}]
    }
  }
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $::register_starts -to $inputs -path_delay max -group_path_count 1] {
      set setup_in [expr {min($setup_in, [get_property $path_end slack] * 1e-12)}]
    }
  }
  return [list $setup_in $setup_out $hold_in]
}
proc fast_latency {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $arrivals clk fast]
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set macro_moves {}
foreach macro [array names macro_buffer] {
  set net $macro_buffer($macro)
  set copy [[$net getFirstOutput] getInst]
  set copy_input ""
  foreach pin [$copy getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set copy_input $pin }
  }
  set clock_pin [$macro findITerm rclk]
  set latency [slow_latency $clock_pin]
  set ratio [expr {[fast_latency $clock_pin] / $latency}]
  lassign [macro_pin_slacks $macro] setup_in setup_out hold_in
  set advance_hold [expr {($macro_hold_target - $hold_in) / $ratio}]
  set advance_out [expr {$macro_setup_reserve - $setup_out}]
  set advance [expr {min(max($advance_hold, $advance_out), $setup_in - $macro_setup_reserve)}]
  puts [format "macro clock %s: latency %.1f ps, input setup %.1f, output setup %.1f, input hold %.1f ps, advance %.1f ps" \
    [$macro getName] [expr {$latency * 1e12}] [expr {$setup_in * 1e12}] [expr {$setup_out * 1e12}] [expr {$hold_in * 1e12}] [expr {$advance * 1e12}]]
  if {$advance <= 0} continue

  # ancestors through plain buffers, with the latency the copy would get
  set driver_arrival [slow_latency [[$copy_input getNet] getFirstOutput]]
  set best_net [$copy_input getNet]
  set best_error $advance
  set up [$copy_input getNet]
  while {1} {
    set driver [$up getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} break
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} { set up [$pin getNet] }
    }
    set up_driver [$up getFirstOutput]
    if {$up_driver eq "NULL"} break
    set gain [expr {$driver_arrival - [slow_latency $up_driver]}]
    if {abs($advance - $gain) < $best_error} {
      set best_net $up
      set best_error [expr {abs($advance - $gain)}]
    }
  }
  if {$best_net ne [$copy_input getNet]} {
    set old_net [$copy_input getNet]
    $copy_input disconnect
    $copy_input connect $best_net
    lappend macro_moves [list $macro $latency $setup_in $setup_out $hold_in $advance [$best_net getName] $copy_input $old_net]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# A move's gain is estimated from the drivers' arrivals, without the longer
# wire from the new net to the copy, and in run r19 three bank macros came
# out 20 to 30 ps later for it. Such a move is undone.
set undone 0
foreach move $macro_moves {
  lassign $move macro latency setup_in setup_out hold_in advance name copy_input old_net
  set new_latency [slow_latency [$macro findITerm rclk]]
  lassign [macro_pin_slacks $macro] new_in new_out new_hold
  puts [format "macro clock %s on %s: latency %.1f to %.1f ps (advance wanted %.1f), input setup %.1f to %.1f, output setup %.1f to %.1f, input hold %.1f to %.1f ps" \
    [$macro getName] $name [expr {$latency * 1e12}] [expr {$new_latency * 1e12}] [expr {$advance * 1e12}] \
    [expr {$setup_in * 1e12}] [expr {$new_in * 1e12}] [expr {$setup_out * 1e12}] [expr {$new_out * 1e12}] [expr {$hold_in * 1e12}] [expr {$new_hold * 1e12}]]
  if {$new_latency > $latency} {
    $copy_input disconnect
    $copy_input connect $old_net
    puts "macro clock [$macro getName]: move undone"
    incr undone
  }
}
if {$undone} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# bank forward registers' clock
# A bank macro's read clock cannot come much earlier than its read address
# from the scatter allows, and the tree clocks the forward register, which
# takes the macro's read data, well before it (run r19: 540 against 745 ps
# at SS). Each forward register's clock therefore runs through a chain of
# BUFx4 until it lies 50 ps before its macro's read clock, delayed by 150 ps
# at most. Its loads are all inside the bank, and the inputs that lose hold
# are repaired below. Up to the write clock, the update stage's inputs lost
# up to 200 ps of hold at FF, too many to repair.
set forward_gap 50e-12
set forward_limit 150e-12
set forward_step 25e-12
array unset forward_pins
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_accum/g_bank\[([0-9]+)\]\.u_bank\.forward_} $name -> bank]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend forward_pins($bank,[[$clock getNet] getName]) $clock
}
set forward_buffers 0
set micron [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max
foreach macro [array names macro_buffer] {
  set name [string map {\\ ""} [$macro getName]]
  if {![regexp {^u_accum/g_bank\[([0-9]+)\]} $name -> bank]} continue
  set macro_latency [slow_latency [$macro findITerm rclk]]
  foreach key [array names forward_pins "$bank,*"] {
    set pins {}
    foreach iterm $forward_pins($key) { lappend pins [get_pins [$iterm getName]] }
    set latency [slow_latency [lindex $forward_pins($key) 0]]
    if {$macro_latency eq "" || $latency eq ""} {
      puts "bank forward clock $key: no clock arrival at the register or its macro, left as built"
      continue
    }
    set delay [expr {min($forward_limit, $macro_latency - $forward_gap - $latency)}]
    set count [expr {max(0, int($delay / $forward_step))}]
    lassign [[lindex $forward_pins($key) 0] getAvgXY] found x y
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name bank_forward_clk_$forward_buffers -net_name bank_forward_clk_net_$forward_buffers
      incr forward_buffers
    }
    puts [format "bank forward clock %s (%d registers): %.1f ps against the macro's %.1f ps, %d buffers" \
      $key [llength $pins] [expr {$latency * 1e12}] [expr {$macro_latency * 1e12}] $count]
  }
}
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach key [lsort [array names forward_pins]] {
  puts [format "bank forward clock %s now %.1f ps" $key [expr {[slow_latency [lindex $forward_pins($key) 0]] * 1e12}]]
}

# setup and hold repair at both corners
# Setup is repaired on the worst tenth of the failing endpoints only. The
# misses left after the tree come from clock gate enables, whose gates sit
# high in the tree, and buffering cannot remove them.
repair_timing -setup -setup_margin 0 -repair_tns 10 -verbose
# delay cells for hold
# The platform bars every *xp* cell, the kit's hold delay cells among them,
# so hold was repaired with BUFx2 (23 ps at SS, 13 ps at FF into a small
# load): in run r28 the chains and five slices below added 10,509 cells
# and took the shortfall from 115.6 to 107.5 ns only. HB4xp67 gives 55 ps
# at SS and 30 ps at FF for 1.4 times the area of a BUFx2; with it, three
# slices took the shortfall from 116.5 to 38.3 ns (run r30). The four
# delay cells are freed for the hold repair of this step only and barred
# again after it, so that setup repair does not size into them.
set hold_delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {![llength $hold_delay_cells]} {
  utl::error FLW 130 "no HB delay cells in the loaded libraries"
}
unset_dont_use $hold_delay_cells

# flop inputs far below hold
# Hold repair did not mend some flop inputs far below zero: the scan inputs
# of the gate-reset flops, whose clock comes late over long wires, and the
# bus input registers, whose ports are timed at the registers' mean
# arrival (run r10, where 24 ns of hold slack below zero stayed through
# 5,500 buffers). Flop inputs more than 25 ps short therefore get a chain
# of HB4xp67 first, one cell a round with the parasitics estimated again
# between rounds, while the input stays more than 10 ps short and keeps
# 150 ps of setup slack. Chains counted ahead from the library delay
# (30 ps at FF) came out 64 to 106 ps above zero at FF in run r29, since
# the cells spread out in legalization and drive 1 to 5 fF of wire each
# (30 to 45 ps at FF, up to 140 ps at SS), and an AXI data input then
# missed setup by 81.5 ps.
estimate_parasitics -placement
sta::worst_slack_cmd min
sta::worst_slack_cmd max
set micron [$block getDbUnitsPerMicron]
set chain_pins {}
foreach pin [get_pins -hier * -filter "direction==input"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > -25} continue
  if {[lindex [split [get_full_name $pin] /] end] ni {D SI}} continue
  lappend chain_pins $pin
}
set chained 0
for {set round 0} {$round < 6} {incr round} {
  set added 0
  foreach pin $chain_pins {
    set slack [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$slack eq "" || $slack > -10 || $setup eq "" || $setup < 150} continue
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$flop getLocation] x y
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] -location $location \
      -buffer_name hold_chain_$chained -net_name hold_chain_net_$chained
    incr chained
    incr added
  }
  puts "hold chain round $round: $added cells"
  if {!$added} break
  estimate_parasitics -placement
}
puts "flop inputs below -25 ps of hold: $chained cells on [llength $chain_pins] inputs"

# hold repair in slices
# In run r10 the repair's printed worst and total slack stayed flat for
# thousands of buffers while the shortfall below its margin, summed over
# flop inputs, fell by about 5 ns every 650 buffers, so that sum is what
# shows its progress. The repair runs in slices of 0.5% more instances until a slice
# takes less than 2% off the shortfall or the 6% cap is reached. Reaching a
# slice's cap is an error (RSZ-0060) that leaves the buffers in place. A
# slice that ends at its cap says nothing of what the next would take off,
# so only a slice that ends by itself stops the loop on the 2% rule, and a
# capped slice that takes nothing off stops it. In run r27 the first slice
# reached its cap after 718 buffers at the bank macros' address inputs,
# took 0.5% off, and the loop stopped with 115 ns of shortfall left; in
# run r26, with the same placement, the first slice took 7% off and two
# slices added 10,587 cells.
# The repair keeps 40 ps of setup slack where it inserts: in run r29 the
# slices' 6,216 delay cells and their legalization (up to 21.9 um, 12%
# more wire) took setup at SS from -38.0 to -84.4 ps.
proc hold_shortfall {margin} {
  set total 0
  foreach pin [get_pins -hier * -filter "direction==input"] {
    if {[lindex [split [get_full_name $pin] /] end] ni {D SI}} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $margin} { set total [expr {$total + $margin - $slack}] }
  }
  return $total
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cap [expr {int(0.06 * [llength [$block getInsts]])}]
set hold_start [llength [$block getInsts]]
set shortfall [hold_shortfall $hold_margin]
while {$shortfall > 0} {
  set room [expr {$hold_cap - ([llength [$block getInsts]] - $hold_start)}]
  if {$room <= 0} break
  set percent [expr {min(0.5, 100.0 * $room / [llength [$block getInsts]])}]
  set capped 0
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 40 -max_buffer_percent $percent -verbose} message]} {
    puts "hold repair stopped: $message"
    if {![string match "*RSZ-0060*" $message]} {
      utl::error FLW 116 "hold repair failed: $message"
    }
    set capped 1
  }
  set previous $shortfall
  set shortfall [hold_shortfall $hold_margin]
  puts [format "hold repair slice: shortfall %.1f to %.1f ps, %d cells added" $previous $shortfall [expr {[llength [$block getInsts]] - $hold_start}]]
  if {$shortfall >= $previous} break
  if {!$capped && $shortfall > 0.98 * $previous} break
}
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
