# Spare cells placed with the logic: clusters of two flip-flops, two NAND2,
# two NOR2, two inverters, an AO21 and a buffer, with a tie cell on every
# input, put down before legalization so that the legalizer spreads each
# cluster around its centre. Names and contents are those of release 1.2.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
  global spare_dbu
  return [expr {round($value * $spare_dbu)}]
}

set spare_kinds {
  dff  DFFHQNx1_ASAP7_75t_R 2
  nand NAND2x1_ASAP7_75t_R  2
  nor  NOR2x1_ASAP7_75t_R   2
  inv  INVx1_ASAP7_75t_R    2
  ao   AO21x1_ASAP7_75t_R   1
  buf  BUFx2_ASAP7_75t_R    1
}
set spare_tie [$spare_db findMaster TIELOx1_ASAP7_75t_R]
set function_cells 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master getName] ne $::env(TAP_CELL)} {
    incr function_cells
  }
}

# centres on an even grid over the core, and rings around the probe input
# and the ring node
set core [$spare_block getCoreArea]
set centres {}
for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
  for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
    lappend centres [list \
      [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $::env(SPARE_COLUMNS))}] \
      [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $::env(SPARE_ROWS))}]]
  }
}
set ring_radius [spare_um $::env(SPARE_RING_RADIUS)]
foreach pattern $::env(SPARE_FOCUS) {
  set xs {}
  set ys {}
  foreach inst [$spare_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cell matches $pattern"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  puts [format "spares: focus %s at %.2f %.2f um, %d cells" $pattern [expr {double($x) / $spare_dbu}] \
    [expr {double($y) / $spare_dbu}] [llength $xs]]
  lappend centres [list $x $y]
  foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
    lappend centres [list [expr {$x + $dx * $ring_radius}] [expr {$y + $dy * $ring_radius}]]
  }
}

# A cluster keeps out of macro halos, bank channels, the core's edge and the
# clusters before it.
set reach_x [spare_um $::env(SPARE_REACH_X)]
set reach_y [spare_um $::env(SPARE_REACH_Y)]
set halo [spare_um $::env(MACRO_HALO)]
set margin [spare_um $::env(SPARE_EDGE_MARGIN)]
set keep_outs {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_overlaps {x_min y_min x_max y_max boxes} {
  foreach box $boxes {
    lassign $box b_x_min b_y_min b_x_max b_y_max
    if {$x_min < $b_x_max && $x_max > $b_x_min && $y_min < $b_y_max && $y_max > $b_y_min} {
      return 1
    }
  }
  return 0
}
set windows {}
foreach centre $centres {
  lassign $centre x y
  set window [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
  lassign $window x_min y_min x_max y_max
  if {$x_min < [$core xMin] + $margin || $x_max > [$core xMax] - $margin \
      || $y_min < [$core yMin] + $margin || $y_max > [$core yMax] - $margin} {
    continue
  }
  if {![spare_overlaps {*}$window [concat $keep_outs $windows]]} {
    lappend windows $window
  }
}
puts "spares: [llength $windows] clusters of [llength $centres] sites"

# Cells of a cluster start side by side in two rows at its centre. Every
# cell but the flip-flops is held from repair, and so are the tie nets; a
# held flip-flop would stop the clock tree builder.
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spares {}
set cluster 0
foreach window $windows {
  lassign $window x_min y_min x_max y_max
  set label [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $spare_block ${label}_low]
  set x [expr {$x_min + $reach_x / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  set cells {}
  foreach {kind cell count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind$index [$spare_db findMaster $cell]]
    }
  }
  lappend cells [list tielo $spare_tie]
  set position 0
  foreach item $cells {
    lassign $item name master
    set inst [odb::dbInst_create $spare_block $master ${label}_$name]
    set column_x [expr {$x + ($position / 2) * [spare_um 1.0]}]
    set row_y [expr {$y + ($position % 2) * $row_height}]
    $inst setLocation $column_x $row_y
    $inst setPlacementStatus PLACED
    if {$name eq "tielo"} {
      [$inst findITerm L] connect $low
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
    }
    if {![string match dff* $name]} {
      $inst setDoNotTouch 1
    }
    lappend spares $inst
    incr position
  }
  $low setDoNotTouch 1
  incr cluster
}
global_connect

set counts [dict create]
foreach inst $spares {
  dict incr counts [[$inst getMaster] getName]
}
dict for {cell count} $counts {
  puts "spares: $count $cell"
}
puts [format "spares: %d cells, %.2f%% of %d function cells" [llength $spares] \
  [expr {100.0 * [llength $spares] / $function_cells}] $function_cells]
