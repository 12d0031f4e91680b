# the specification's targets; the level sets its bounds of the starting
# utilization, which are at most 51% unless given
set utilization_low [expr {[info exists ::env(UTILIZATION_MIN)] ? $::env(UTILIZATION_MIN) : 0}]
set utilization_limit [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 0.51}]
set aspect_target 1.25
set aspect_tolerance 0.01
set slvt_limit 0.32
set grid_share_limit 0.25
set reserved_offset_um 0.016
set reserved_pitch_um 0.192
set pin_sides {
  s_build_* west
  s_probe_* west
  m_result_* east
  ring_* south
  scan_* south
  test_mode south
  clk south
  rst_n south
}

proc um {units} {
  global dbu
  return [expr {double($units) / $dbu}]
}

set results {}
proc record_target {name figure limit passed} {
  global results
  lappend results $name $passed
  puts [format "%-30s %-34s %-18s %s" $name $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

# Tracks that a shape clears: a wire of least width on such a track would
# overlap the shape or break its spacing. The shape's span across the tracks
# is low to high, and its run along them sets the parallel run length.
proc cleared_tracks {layer tracks low high run} {
  set wire [$layer getWidth]
  set width [expr {$high - $low}]
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [$layer findV55Spacing [expr {max($width, $wire)}] $run]
  }
  set reach [expr {$spacing + $wire / 2}]
  set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$low - $reach}]] + 1}]
  set cleared {}
  for {set index $first} {$index < [llength $tracks]} {incr index} {
    set track [lindex $tracks $index]
    if {$track >= $high + $reach} {
      break
    }
    if {$track > $low - $reach} {
      lappend cleared $index
    }
  }
  return $cleared
}

# Shapes of one layer as {x_min y_min x_max y_max}, from wires, via pads
# and pins
proc via_pads {via x y layer} {
  set pads {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $pads
}

proc supply_shapes {layer {wires_only 0}} {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif {!$wires_only} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          lappend shapes {*}[via_pads $via $x $y $layer]
        }
      }
    }
  }
  return $shapes
}

proc signal_and_pin_shapes {layer} {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          if {[$shape getTechLayer] eq $layer} {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend shapes {*}[via_pads $via [$point getX] [$point getY] $layer]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# Tracks of a layer in its own direction, and the indices of those that
# supply wires along them clear. Rails across the tracks are not counted.
proc power_tracks {layer} {
  global block
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set taken [dict create]
  foreach shape [supply_shapes $layer 1] {
    lassign $shape x_min y_min x_max y_max
    if {$vertical && $y_max - $y_min >= $x_max - $x_min} {
      set cleared [cleared_tracks $layer $tracks $x_min $x_max [expr {$y_max - $y_min}]]
    } elseif {!$vertical && $x_max - $x_min >= $y_max - $y_min} {
      set cleared [cleared_tracks $layer $tracks $y_min $y_max [expr {$x_max - $x_min}]]
    } else {
      continue
    }
    foreach index $cleared {
      dict set taken $index 1
    }
  }
  return [list $tracks $taken]
}

if {[catch {
  foreach path [list $::env(TECH_LEF) $::env(LAYOUT_DEF) $::env(NETLIST)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts "[$block getName] read from $::env(LAYOUT_DEF)"

  # utilization at the floorplan, from the synthesized netlist
  set netlist [open $::env(NETLIST)]
  set text [regsub -all {//[^\n]*} [regsub -all {/\*.*?\*/} [read $netlist] ""] ""]
  close $netlist
  set area 0.0
  set instances 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(endmodule\s*)?(module|input|output|inout|wire|assign)\M} $statement]} {
      continue
    }
    if {[regexp {^(endmodule\s*)+$} $statement]} {
      continue
    }
    if {![regexp {^(endmodule\s+)?([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> - master_name]} {
      error "cannot read the statement '[string range $statement 0 80]' of $::env(NETLIST)"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no LEF for the cell $master_name of $::env(NETLIST)"
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr instances
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  if {$utilization_low > 0} {
    set bounds [format "%.0f%% to %.0f%%" [expr {100 * $utilization_low}] [expr {100 * $utilization_limit}]]
  } else {
    set bounds [format "at most %.0f%%" [expr {100 * $utilization_limit}]]
  }
  record_target "utilization at the floorplan" \
    [format "%.2f%% (%d cells and macros)" [expr {100 * $utilization}] $instances] \
    $bounds [expr {$utilization >= $utilization_low && $utilization <= $utilization_limit}]

  # outline
  set aspect [expr {double([$core dx]) / [$core dy]}]
  record_target "aspect ratio of the core" \
    [format "%.3f (%.2f x %.2f um)" $aspect [um [$core dx]] [um [$core dy]]] \
    [format "%.2f +- %.2f" $aspect_target $aspect_tolerance] \
    [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}]

  # pin sides
  set pins 0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    set sides {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] == [$die xMin]} {
          lappend sides west
        }
        if {[$box xMax] == [$die xMax]} {
          lappend sides east
        }
        if {[$box yMin] == [$die yMin]} {
          lappend sides south
        }
        if {[$box yMax] == [$die yMax]} {
          lappend sides north
        }
      }
    }
    if {$expected eq "" || [lsort -unique $sides] ne [list $expected]} {
      lappend misplaced $name
    }
  }
  record_target "pin sides" \
    "[expr {$pins - [llength $misplaced]}] of $pins pins on their edge" \
    "all" [expr {[llength $misplaced] == 0 && $pins > 0}]
  foreach name [lrange $misplaced 0 9] {
    puts "  misplaced pin $name"
  }

  # threshold voltage share of the cells, fill, taps and decaps left out
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set slvt_share [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]

  # utilization of the placed block, taps included and fill left out, as a
  # figure beside the starting one
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts [format "utilization placed: %.2f%% of the core, cells and macros" [expr {100 * $placed_area / $core_area}]]
  record_target "SLVT share of cells" \
    [format "%.1f%% (%d of %d)" [expr {100 * $slvt_share}] $slvt $cells] \
    [format "at most %.0f%%" [expr {100 * $slvt_limit}]] [expr {$cells > 0 && $slvt_share <= $slvt_limit}]

  # reserved M7 tracks, every third from the track origin
  set m7 [$tech findLayer M7]
  set m7_grid [$block findTrackGrid $m7]
  set m7_tracks [lsort -integer -unique [$m7_grid getGridX]]
  set reserved [dict create]
  set off_grid 0
  set half_width [expr {[$m7 getWidth] / 2}]
  set pitch [expr {round($reserved_pitch_um * $dbu)}]
  for {set x [expr {round($reserved_offset_um * $dbu)}]} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
    set index [lsearch -sorted -integer -exact $m7_tracks $x]
    if {$index < 0} {
      incr off_grid
    } else {
      dict set reserved $index 1
    }
  }
  set intruders 0
  set hit [dict create]
  foreach shape [concat [supply_shapes $m7] [signal_and_pin_shapes $m7]] {
    lassign $shape x_min y_min x_max y_max
    set on_reserved 0
    foreach index [cleared_tracks $m7 $m7_tracks $x_min $x_max [expr {$y_max - $y_min}]] {
      if {[dict exists $reserved $index]} {
        dict set hit $index 1
        set on_reserved 1
      }
    }
    if {$on_reserved} {
      incr intruders
      if {$intruders <= 10} {
        puts [format "  shape on a reserved M7 track: (%.3f %.3f) (%.3f %.3f)" \
          [um $x_min] [um $y_min] [um $x_max] [um $y_max]]
      }
    }
  }
  record_target "reserved M7 tracks empty" \
    "[dict size $hit] of [dict size $reserved] tracks hit by $intruders shapes" \
    "none" [expr {$intruders == 0 && $off_grid == 0 && [dict size $reserved] > 0}]
  if {$off_grid > 0} {
    puts "  $off_grid reserved tracks are not on the M7 track grid"
  }

  # power grid's share of the free M6 and M7 tracks
  set taken_count 0
  set free_count 0
  set table {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lassign [power_tracks $layer] tracks taken
    set reserved_count [expr {$layer eq $m7 ? [dict size $reserved] : 0}]
    set power_count 0
    foreach index [dict keys $taken] {
      if {!($layer eq $m7 && [dict exists $reserved $index])} {
        incr power_count
      }
    }
    set total [llength $tracks]
    set signal_count [expr {$total - $reserved_count - $power_count}]
    if {[$layer getName] in {M6 M7}} {
      incr taken_count $power_count
      incr free_count [expr {$total - $reserved_count}]
    }
    set step [expr {$total > 1 ? ([lindex $tracks end] - [lindex $tracks 0]) / ($total - 1.0) : 0}]
    lappend table [format "%-6s %-10s %8.3f %7d %9d %6d %7d" [$layer getName] [string tolower [$layer getDirection]] \
      [um $step] $total $reserved_count $power_count $signal_count]
  }
  set share [expr {$free_count > 0 ? double($taken_count) / $free_count : 1.0}]
  record_target "grid share of free M6, M7" \
    [format "%.1f%% (%d of %d tracks)" [expr {100 * $share}] $taken_count $free_count] \
    [format "at most %.0f%%" [expr {100 * $grid_share_limit}]] [expr {$free_count > 0 && $share <= $grid_share_limit}]

  # track count for the hand-off
  file mkdir [file dirname $::env(TRACK_TABLE)]
  set output [open $::env(TRACK_TABLE) w]
  puts $output "# written by scripts/check_layout_targets.tcl from $::env(LAYOUT_DEF)"
  puts $output "# Tracks in each layer's own direction across the die. Reserved tracks are"
  puts $output "# kept for the top level. Power tracks are those that a supply strap or rail"
  puts $output "# along them clears with its spacing, and signal tracks are the rest. The M1"
  puts $output "# rails run across the M1 tracks and are not counted."
  puts $output [format "%-6s %-10s %8s %7s %9s %6s %7s" layer direction pitch_um tracks reserved power signal]
  foreach line $table {
    puts $output $line
  }
  close $output
  puts "track count written to $::env(TRACK_TABLE)"
} message]} {
  puts "layout-targets: FAIL, $message"
  exit 1
}

set missed {}
foreach {name passed} $results {
  if {!$passed} {
    lappend missed $name
  }
}
set count [expr {[llength $results] / 2}]
if {[llength $missed] == 0} {
  puts "layout-targets: PASS, $count of $count targets met"
  exit 0
}
puts "layout-targets: FAIL, [llength $missed] of $count targets missed ([join $missed {, }])"
exit 1
