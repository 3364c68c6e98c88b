set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# scan flops
# Every DFFHQN becomes the SDFH of the same drive with the same name. The
# reset synchronizers use flops with an asynchronous clear, which have no
# scan twin and stay as they are. SI is looped back to the flop's own QN
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  if {[dict get $nets QN] eq "NULL"} {
    [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_scan_qn]
  }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
  incr swapped
}

# inferred clock gates
# Synthesis ties SE of the gates that it infers low. They take scan_en, as
# the gates of the clock gate wrapper do, so that shift reaches every flop.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} continue
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $se disconnect
  $se connect $scan_en
  incr gates
}

# clock gates held open
# Synthesis infers some gates whose enable is later folded to a constant 1.
# Such a gate does nothing, and OpenSTA passes no clock edge through it, so
# its loads are moved to the gate's clock and the gate is removed.
set open_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} continue
  set driver [$enable getFirstOutput]
  if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach load [$gated getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $clock
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr open_gates
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    break
  }
}

utl::info FLW 102 "Scan flops swapped: $swapped. Clock gates moved to scan_en: $gates. Open clock gates removed: $open_gates."
