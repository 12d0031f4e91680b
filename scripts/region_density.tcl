# placed cell density in each planned region of the floorplan: cell area
# against free rows, that is the region less macros with their halos and the
# bank channels; cells count by their centre
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free area of a box on a grid of 0.27 by 0.27 um, so that overlapping
# keep-outs count once
proc free_area {x_min y_min x_max y_max} {
  global taken dbu
  set step [expr {round(0.27 * $dbu)}]
  set free 0
  for {set y [expr {$y_min + $step / 2}]} {$y < $y_max} {incr y $step} {
    set row_boxes {}
    foreach box $taken {
      lassign $box b_x_min b_y_min b_x_max b_y_max
      if {$y >= $b_y_min && $y < $b_y_max} {
        lappend row_boxes [list $b_x_min $b_x_max]
      }
    }
    for {set x [expr {$x_min + $step / 2}]} {$x < $x_max} {incr x $step} {
      set inside 0
      foreach span $row_boxes {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr free
      }
    }
  }
  return [expr {$free * 0.27 * 0.27}]
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}

set total_free 0.0
set total_cells 0.0
puts [format "%-14s %-27s %9s %9s %8s" region "core box, um" "free um2" "cells um2" density]
foreach {name x_min y_min x_max y_max} $::env(REGION_PLAN) {
  set box [list [expr {[$core xMin] + round($x_min * $dbu)}] [expr {[$core yMin] + round($y_min * $dbu)}] \
    [expr {[$core xMin] + round($x_max * $dbu)}] [expr {[$core yMin] + round($y_max * $dbu)}]]
  lassign $box bx_min by_min bx_max by_max
  set free [free_area {*}$box]
  set area 0.0
  foreach cell $cells {
    lassign $cell x y cell_area
    if {$x >= $bx_min && $x < $bx_max && $y >= $by_min && $y < $by_max} {
      set area [expr {$area + $cell_area}]
    }
  }
  set total_free [expr {$total_free + $free}]
  set total_cells [expr {$total_cells + $area}]
  # cells over no free row are buffers that stand in a bank channel
  puts [format "%-14s %6.2f %6.2f %6.2f %6.2f %9.1f %9.1f %8s" $name $x_min $y_min $x_max $y_max $free $area \
    [expr {$free > 0 ? [format %.1f%% [expr {100.0 * $area / $free}]] : "channel"}]]
}
set core_free [free_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set all_cells 0.0
foreach cell $cells {
  set all_cells [expr {$all_cells + [lindex $cell 2]}]
}
puts [format "%-14s %-27s %9.1f %9.1f %7.1f%%" regions "" $total_free $total_cells [expr {100.0 * $total_cells / $total_free}]]
puts [format "%-14s %-27s %9.1f %9.1f %7.1f%%" core "" $core_free $all_cells [expr {100.0 * $all_cells / $core_free}]]
if {abs($total_free - $core_free) > 0.01 * $core_free} {
  puts "region-density: the regions cover [format %.1f $total_free] of [format %.1f $core_free] um2 of free rows"
}
