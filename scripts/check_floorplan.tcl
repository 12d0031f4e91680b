read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set passed 0

proc expect {condition message} {
  global failures passed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
  } else {
    lappend failures $message
  }
}

proc um {units} {
  global dbu
  return [expr {double($units) / $dbu}]
}

# core size and utilization at the floorplan, from the synthesized netlist
set core_width [um [$core dx]]
set core_height [um [$core dy]]
expect {abs($core_width - $::env(CORE_WIDTH)) < 0.001 && abs($core_height - $::env(CORE_HEIGHT)) < 0.001} \
  "core is [format %.2f $core_width] x [format %.2f $core_height] um, not $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um"
set netlist [open $::env(SYNTH_NETLIST)]
set cell_area 0.0
set macro_area 0.0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z]\w+)\s+\S+\s*\($} $line -> master_name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $netlist
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check: core %.2f x %.2f um, utilization at the floorplan %.2f%%" $core_width $core_height [expr {100 * $utilization}]]
expect {$utilization <= $::env(CORE_UTILIZATION_MAX)} \
  "utilization at the floorplan is [format %.3f $utilization], above $::env(CORE_UTILIZATION_MAX)"

# macros: place, orientation and pin edge
set banks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key $master_name
  if {[regexp {u_(xlat|bitmap)_ram\D*(\d+)} [$inst getName] -> kind index]} {
    set key $kind$index
  }
  dict set banks $key $inst
}
set plan {
  fakeram7_256x256 MY north west
  fakeram_256x64 R0 north {}
  xlat0 MY north {} xlat1 R0 north {} xlat2 MY north {} xlat3 R0 north {}
  bitmap0 MY {} {} bitmap1 MY south {} bitmap2 R0 {} {} bitmap3 R0 south {}
}
foreach {key orient vertical horizontal} $plan {
  if {![dict exists $banks $key]} {
    lappend failures "no macro for $key"
    continue
  }
  set inst [dict get $banks $key]
  set box [$inst getBBox]
  expect {[$inst getOrient] eq $orient} "[$inst getName] is [$inst getOrient], not $orient"
  if {$vertical eq "north"} {
    expect {[$box yMax] == [$core yMax]} "[$inst getName] is not on the north edge of the core"
  } elseif {$vertical eq "south"} {
    expect {[$box yMin] == [$core yMin]} "[$inst getName] is not on the south edge of the core"
  }
  if {$horizontal eq "west"} {
    expect {[$box xMin] == [$core xMin]} "[$inst getName] is not on the west edge of the core"
  }
  expect {[$box xMin] % [$tech getManufacturingGrid] == 0 && [$box yMin] % [$tech getManufacturingGrid] == 0} \
    "[$inst getName] is off the manufacturing grid"
}

# channels between facing pin edges, each with a soft blockage
proc channel {left right} {
  global banks failures block
  set x_min [lindex [lsort -integer [lmap key $left {[[dict get $banks $key] getBBox] xMax}]] end]
  set x_max [lindex [lsort -integer [lmap key $right {[[dict get $banks $key] getBBox] xMin}]] 0]
  expect {[um [expr {$x_max - $x_min}]] >= 12.0} "channel between $left and $right is [um [expr {$x_max - $x_min}]] um wide"
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x_min && [$box xMax] >= $x_max} {
      set covered 1
    }
  }
  expect {$covered} "channel between $left and $right has no soft blockage"
}
if {[llength [dict keys $banks]] == 10} {
  channel xlat0 xlat1
  channel xlat2 xlat3
  channel {bitmap0 bitmap1} {bitmap2 bitmap3}
  expect {[[[dict get $banks fakeram_256x64] getBBox] xMin] > [[[dict get $banks fakeram7_256x256] getBBox] xMax]} \
    "the code macro does not face the value macro"
}

# no row inside a macro's halo
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set crowded 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [dict values $banks] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr crowded
    }
  }
}
expect {$crowded == 0} "$crowded rows reach into a macro's halo"

# pins: edge and layer
set die_width [$die dx]
set die_height [$die dy]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match s_build_* $name] || [string match s_probe_* $name]} {
    expect {[$box xMin] == [$die xMin] && $y < $die_height / 2 && $layer eq $::env(SIDE_PIN_LAYER)} \
      "$name is not on $::env(SIDE_PIN_LAYER) in the southern half of the west edge"
  } elseif {[string match m_result_* $name]} {
    expect {[$box xMax] == [$die xMax] && $layer eq $::env(SIDE_PIN_LAYER)} "$name is not on $::env(SIDE_PIN_LAYER) on the east edge"
  } elseif {$name in {clk rst_n}} {
    expect {[$box yMin] == [$die yMin] && abs($x - $die_width / 2) < $die_width / 20 && $layer eq $::env(SOUTH_PIN_LAYER)} \
      "$name is not on $::env(SOUTH_PIN_LAYER) at the centre of the south edge"
  } else {
    expect {[$box yMin] == [$die yMin] && $layer eq $::env(SOUTH_PIN_LAYER)} "$name is not on $::env(SOUTH_PIN_LAYER) on the south edge"
  }
}

# routing layers and supply pins
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
expect {$routing eq {M1 M2 M3 M4 M5 M6 M7}} "routing layers are $routing"
foreach name {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  expect {[lsort -unique $layers] eq {M7}} "$name pins are on [lsort -unique $layers], not M7"
}

# reserved M7 tracks: blocked across the die and free of supply wires
set m7 [$tech findLayer M7]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set supply_m7 {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend supply_m7 [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set pitch [expr {round($::env(RESERVED_PITCH) * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
set unblocked 0
set occupied 0
for {set x [expr {round($::env(RESERVED_OFFSET) * $dbu)}]} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
  if {![dict exists $blocked $x]} {
    incr unblocked
  }
  foreach wire $supply_m7 {
    if {[lindex $wire 0] < $x + $half_width && [lindex $wire 1] > $x - $half_width} {
      incr occupied
    }
  }
}
expect {$unblocked == 0} "$unblocked reserved M7 tracks have no blockage"
expect {$occupied == 0} "$occupied supply wires lie on reserved M7 tracks"

# scan chains, traced from scan_in to scan_out through buffers and inverter
# pairs that repair may have put in
proc next_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set parity [expr {[string match *INV* $master_name] ? 1 - $inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[next_loads [$output getNet] $parity]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list $bterm $inverted]
    }
  }
  return $loads
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

set stitched 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set clock [expr {$chain == $::env(SCAN_RING_CHAIN) ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set end ""
  set inverted_links 0
  while {$length <= 20000} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] load inverted
    incr inverted_links $inverted
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set last [$load getInst]
    incr length
    if {[clock_of $last] ne $clock} {
      incr wrong_clock
    }
    set net [[$last findITerm QN] getNet]
  }
  expect {$inverted_links == 0} "chain $chain has $inverted_links links through an odd number of inverters"
  incr stitched $length
  expect {$end eq "scan_out\[$chain\]"} "chain $chain ends at '$end', not at scan_out\[$chain\]"
  expect {$length > 0 && $wrong_clock == 0} "chain $chain has $length registers, $wrong_clock of them not on $clock"
  if {$last ne ""} {
    regexp {([^.]+?)(\[\d+\])?(\$[^.]*)?$} [$last getName] -> register
    expect {$register ni $::env(SCAN_FIRST_STAGES)} "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "check: chain $chain on $clock, $length registers"
}
# Spare flip-flops, with their clock tied low, stay off the chains.
set registers 0
set spares 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match spare_* [$inst getName]] && $clock_net ne "NULL" && [string match spare_*_low [$clock_net getName]]} {
      incr spares
      continue
    }
    incr registers
  }
}
expect {$stitched == $registers} "$stitched of $registers registers are on a chain"
if {$spares > 0} {
  puts "check: $spares spare flip-flops with their clock tied, off the chains"
}

foreach failure $failures {
  puts "check: FAIL $failure"
}
puts "check: $passed passed, [llength $failures] failed"
if {[llength $failures] > 0} {
  error "check_floorplan: [llength $failures] failed"
}
