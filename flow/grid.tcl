set_thread_count $::env(THREADS)

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Each strap pair is put with its power strap on a chosen track: offsets are
# counted from the core edge to the strap's centre. VDD and VSS on M7 sit on
# the two free tracks between reserved ones, and the pitch is a multiple of
# the reserved pitch, so no strap lands on a reserved track.
proc track_offset {layer direction residue every} {
  global block tech core dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
    set edge [$core xMin]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set edge [$core yMin]
  }
  set index [expr {int(ceil(double($edge + $dbu - $origin) / $step))}]
  while {$index % $every != $residue} {
    incr index
  }
  set center [expr {$origin + $index * $step}]
  return [expr {double($center - $edge) / $dbu}]
}

set m7_width 0.032
set m6_width $::env(PDN_M6_WIDTH)
set m5_width $::env(PDN_M5_WIDTH)
set m7_offset [track_offset M7 x 1 3]
set m6_offset [track_offset M6 y 0 1]
set m5_offset [track_offset M5 x 0 1]

# core grid: rails on M1 and M2, straps on M5, M6 and M7, pins on M7
define_pdn_grid -name core -voltage_domains Core -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.032 -pitch $::env(PDN_M7_PITCH) -offset $m7_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH)

# The macros' supply pins run east and west on M4, so M5 straps at a closer
# pitch cross every macro, the narrow banks too. The macro grids have no halo:
# with one, the rails beside a macro lose their straps, and the grids of two
# stacked banks overlap and drop the vias next to their common edge.
define_pdn_grid -macro -name macros -voltage_domains Core -default -halo 0.0 -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 1.0 -snap_to_grid \
  -extend_to_boundary
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Reserved M7 tracks are blocked once the grid stands, because pdngen keeps
# more room from a blockage than the spacing rule asks and would drop the
# straps between them.
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set reserved_pitch [expr {round($::env(RESERVED_PITCH) * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x [expr {round($::env(RESERVED_OFFSET) * $dbu)}]} {$x + $half_width <= [$die xMax]} {incr x $reserved_pitch} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "grid: $reserved reserved M7 tracks blocked"

# Share of the M6 and M7 tracks taken by the grid. A track counts as taken
# where a signal wire of least width on it would break the spacing to a strap,
# which the spacing table sets at 0.072 um from a strap wider than 0.032 um.
proc taken_tracks {layer direction} {
  global block tech core
  set layer_object [$tech findLayer $layer]
  set wire_width [$layer_object getWidth]
  set grid [$block findTrackGrid $layer_object]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
    set low [$core xMin]
    set high [$core xMax]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set low [$core yMin]
    set high [$core yMax]
  }
  set first [expr {int(ceil(double($low - $origin) / $step))}]
  set last [expr {int(floor(double($high - $origin) / $step))}]
  set taken [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$direction eq "x"} {
          set width [$box getDX]
          set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } else {
          set width [$box getDY]
          set center [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        set spacing [$layer_object getSpacing $width]
        set reach [expr {$width / 2.0 + $spacing + $wire_width / 2.0}]
        for {set index [expr {int(ceil(($center - $reach - $origin) / $step))}]} \
            {$origin + $index * $step < $center + $reach} {incr index} {
          if {abs($origin + $index * $step - $center) < $reach} {
            dict set taken $index 1
          }
        }
      }
    }
  }
  return [list $first $last [dict keys $taken] $origin $step]
}

lassign [taken_tracks M6 y] first last taken
set m6_total [expr {$last - $first + 1}]
set m6_taken 0
foreach index $taken {
  if {$index >= $first && $index <= $last} {
    incr m6_taken
  }
}

lassign [taken_tracks M7 x] first last taken origin step
set reserved_step [expr {$reserved_pitch / $step}]
set reserved_first [expr {(round($::env(RESERVED_OFFSET) * $dbu) - $origin) / $step}]
set m7_free 0
for {set index $first} {$index <= $last} {incr index} {
  if {($index - $reserved_first) % $reserved_step != 0} {
    incr m7_free
  }
}
set m7_taken 0
foreach index $taken {
  if {($index - $reserved_first) % $reserved_step == 0} {
    error "grid: a supply strap takes the reserved M7 track [expr {$origin + $index * $step}]"
  }
  if {$index >= $first && $index <= $last} {
    incr m7_taken
  }
}

set limit $::env(PDN_TRACK_SHARE)
foreach {name taken_count total} [list M6 $m6_taken $m6_total M7 $m7_taken $m7_free \
    "M6 and M7" [expr {$m6_taken + $m7_taken}] [expr {$m6_total + $m7_free}]] {
  set share [expr {double($taken_count) / $total}]
  puts [format "grid: %s tracks taken %d of %d free, %.1f%%" $name $taken_count $total [expr {100.0 * $share}]]
  if {$share > $limit} {
    error "grid: the grid takes more than [expr {100.0 * $limit}]% of the free $name tracks"
  }
}

# supply checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# every M4 supply shape of every macro has a via from the grid
set missing 0
foreach net_name {VDD VSS} {
  set vias [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        dict lappend vias [expr {[$box yMin] / $dbu}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach pin [[[$inst findITerm $net_name] getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set reached 0
        for {set bucket [expr {[$rect yMin] / $dbu - 1}]} {$bucket <= [$rect yMax] / $dbu} {incr bucket} {
          foreach via [expr {[dict exists $vias $bucket] ? [dict get $vias $bucket] : {}}] {
            lassign $via x_min y_min x_max y_max
            if {$x_min < [$rect xMax] && $x_max > [$rect xMin] && $y_min < [$rect yMax] && $y_max > [$rect yMin]} {
              set reached 1
              break
            }
          }
        }
        if {!$reached} {
          puts "grid: [$inst getName] $net_name shape at y [expr {double([$rect yMin]) / $dbu}] has no via"
          incr missing
        }
      }
    }
  }
}
if {$missing > 0} {
  error "grid: $missing macro supply shapes are not reached by the grid"
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "grid: $unconnected supply pins are on no net"
}

write_db $::env(GRID_DB)
