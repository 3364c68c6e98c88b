set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

if {$step eq "layout"} {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # abstract
  # Every layer that carries metal becomes one obstruction over the whole
  # block. The supply pins are the M9 straps that the grid exports.
  write_abstract_lef -bloat_occupied_layers $views/qe_engine.lef

  # netlists
  # The logical netlist leaves out taps, fill and decaps, which have no
  # signal pin. The supply netlist keeps every cell for LVS.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/qe_engine.v
  write_verilog -include_pwr_gnd $views/qe_engine_pg.v

  # pin order
  set die [$block getDieArea]
  set rows {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set boxes {}
    foreach pin [$term getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      utl::error FLW 701 "$name has [llength $boxes] pin shapes, not one."
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {[$box xMin] == [$die xMin]} {
      set edge left
      set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge right
      set along $y
    } elseif {[$box yMax] == [$die yMax]} {
      set edge top
      set along $x
    } elseif {[$box yMin] == [$die yMin]} {
      set edge bottom
      set along $x
    } else {
      utl::error FLW 702 "$name lies on no edge of the die."
    }
    set rank [lsearch {left right top bottom} $edge]
    lappend rows [list $rank $along $name [string tolower [$term getIoType]] $edge [[$box getTechLayer] getName] $x $y]
  }
  set rows [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]]
  set file [open $views/qe_engine_pins.txt w]
  puts $file [format "%-16s %-9s %-6s %-5s %9s %9s" name direction edge layer x_um y_um]
  foreach row $rows {
    puts $file [format "%-16s %-9s %-6s %-5s %9.3f %9.3f" {*}[lrange $row 2 end]]
  }
  close $file
  puts "pin order: [llength $rows] ports"

} elseif {$step eq "timing"} {
  set corner $::env(VIEWS_CORNER)
  set tag [string toupper $corner]

  # libraries of this corner only
  # With several corners loaded, write_timing_model gives the fast view the
  # slow clock-to-output, which hides hold misses at the top. The register
  # files have one typical view, which serves every corner.
  source $::env(VIEWS_PLATFORM_TCL)
  if {![llength $::env(VIEWS_LIBS)]} {
    utl::error FLW 703 "No libraries for corner $corner."
  }
  foreach lib $::env(VIEWS_LIBS) {
    if {[string match asap7sc7p5t_* [file tail $lib]] && ![string match *_${tag}_* [file tail $lib]]} {
      utl::error FLW 704 "[file tail $lib] is not a $tag library."
    }
    read_liberty $lib
  }

  # The SDC is written in ps and fF, the units of the first library read.
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    utl::error FLW 705 "The first library sets other units than ps and fF."
  }
  read_db $::env(VIEWS_ODB)

  # every cell with a signal pin has a view at this corner
  set unmatched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists checked($name)]} continue
    set checked($name) 1
    if {[sta::find_liberty_cell $name] ne "NULL"} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend unmatched $name
        break
      }
    }
  }
  if {[llength $unmatched]} {
    utl::error FLW 706 "No $tag view of [llength $unmatched] cells: [lrange [lsort $unmatched] 0 9]"
  }

  # functional constraints against the built tree, scan_en held at 0
  # The copy has no set_driving_cell, because write_timing_model counts the
  # clock port's driving cell into every arc.
  unset -nocomplain ::env(QE_SCAN_EN_FREE)
  set ::clock_tree_built 1
  source $::env(VIEWS_SDC)

  # The flow extracts once, so the same SPEF serves all three corners.
  read_spef $::env(VIEWS_SPEF)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  write_timing_model -library_name qe_engine_$corner -cell_name qe_engine $views/qe_engine_$corner.lib

  # constraints as timed
  # The written copy names the reference register that at_mean_arrival
  # chose at the slow corner, and needs neither the sign-off package nor
  # the flow's variables. set_units makes a reader with other units warn.
  if {$corner eq "ss"} {
    write_sdc -no_timestamp $views/qe_engine.sdc
    set file [open $views/qe_engine.sdc]
    set text [read $file]
    close $file
    set file [open $views/qe_engine.sdc w]
    puts $file "set_units -time ps -capacitance fF"
    puts -nonewline $file $text
    close $file
  }

} elseif {$step eq "abstract"} {
  # abstract against the pin order
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $views/qe_engine.lef
  set master [[ord::get_db] findMaster qe_engine]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    utl::error FLW 707 "qe_engine.lef holds no block qe_engine."
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $views/qe_engine_pins.txt]
  gets $file
  set ports 0
  while {[gets $file line] >= 0} {
    lassign $line name direction edge layer x y
    incr ports
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      utl::error FLW 708 "$name is missing from qe_engine.lef."
    }
    set found 0
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer &&
            abs(([$box xMin] + [$box xMax]) / 2.0 / $micron - $x) < 0.001 &&
            abs(([$box yMin] + [$box yMax]) / 2.0 / $micron - $y) < 0.001} {
          set found 1
        }
      }
    }
    if {!$found} {
      utl::error FLW 709 "$name in qe_engine.lef has no $layer shape at ($x, $y)."
    }
  }
  close $file

  # supply pins on the top straps only
  foreach {supply use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
      utl::error FLW 710 "qe_engine.lef has no $use pin $supply."
    }
    set layers {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {![dict size $layers] || [llength [lsearch -all -inline -not -regexp [dict keys $layers] {^M[89]$}]]} {
      utl::error FLW 711 "$supply pin shapes are on $layers, not on M8 and M9 alone."
    }
    puts "abstract: $supply shapes by layer $layers"
  }
  set signals [expr {[llength [$master getMTerms]] - 2}]
  if {$signals != $ports} {
    utl::error FLW 712 "qe_engine.lef has $signals signal pins and the pin order $ports."
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} {
      utl::error FLW 713 "qe_engine.lef has no obstruction on $layer."
    }
  }
  puts "abstract: $ports signal pins, obstructions on [lsort -dictionary [dict keys $obstructed]]"

} elseif {$step eq "models"} {
  # netlist and constraints
  # This step runs in OpenSTA, which names its message filter differently.
  suppress_msg 1212
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/qe_engine.v
  link_design qe_engine
  read_sdc $views/qe_engine.sdc
  check_setup -verbose

  # timing models against the netlist ports
  # They are read after linking, so that the netlist stays the top.
  foreach corner $::env(VIEWS_CORNERS) {
    read_liberty $views/qe_engine_$corner.lib
    set cell [get_lib_cells qe_engine_$corner/qe_engine]
    foreach clock {clk clk_reg} {
      if {![get_property [get_lib_pins qe_engine_$corner/qe_engine/$clock] is_clock]} {
        error "$clock is no clock pin in qe_engine_$corner.lib"
      }
    }
    foreach port [get_ports *] {
      if {[$cell find_liberty_port [get_full_name $port]] eq "NULL"} {
        error "[get_full_name $port] is missing from qe_engine_$corner.lib"
      }
    }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
    }
    puts "qe_engine_$corner.lib: [llength [get_ports *]] netlist ports present, arcs by role $roles"
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} {
        error "qe_engine_$corner.lib has no $role arc"
      }
    }
  }
} else {
  error "unknown step $step"
}
