set_thread_count $::env(THREADS)
set started [clock seconds]
set reports $::env(REPORT_DIR)
file mkdir $reports

# each mode at the slow and the fast corner
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set modes [dict keys $::env(MODE_SDCS)]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
source $::env(KIT_RC)
source $::env(KIT_ROUTE)

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# cluster contents: name, cell and count
set spare_kinds {
  dff  DFFHQNx1_ASAP7_75t_R 2
  nand NAND2x1_ASAP7_75t_R  2
  nor  NOR2x1_ASAP7_75t_R   2
  inv  INVx1_ASAP7_75t_R    2
  ao   AO21x1_ASAP7_75t_R   1
  buf  BUFx2_ASAP7_75t_R    1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set function_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]] && [$master getName] ne $::env(TAP_CELL)} {
    incr function_cells
  }
}

# Clusters stand on an even grid over the core, and in two extra rings
# around the probe input's batch register and the ring node's status
# registers, where late changes to the probe protocol and the status land.
set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres [list \
      [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}] \
      [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]]
  }
}
set ring_radius [um $::env(SPARE_RING_RADIUS)]
foreach pattern $::env(SPARE_FOCUS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cell matches $pattern"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  puts [format "spares: focus %s at %.2f %.2f um, %d cells" $pattern [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $xs]]
  lappend centres [list $x $y]
  foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
    lappend centres [list [expr {$x + $dx * $ring_radius}] [expr {$y + $dy * $ring_radius}]]
  }
}

# A cluster may not reach into a macro's halo or a channel between banks, and
# stays clear of the core's edge, where the port buffers stand, and of the
# clusters placed before it.
set reach_x [um $::env(SPARE_REACH_X)]
set reach_y [um $::env(SPARE_REACH_Y)]
set halo [um $::env(MACRO_HALO)]
set margin [um $::env(SPARE_EDGE_MARGIN)]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {x_min y_min x_max y_max boxes} {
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
  if {![overlaps {*}$window [concat $keep_outs $windows]]} {
    lappend windows $window
  }
}
puts "spares: [llength $windows] clusters of [llength $centres] sites"

# Free space is where fill stands: runs of abutting fill cells in each row.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set runs [dict create]
dict for {y cells} $fill_by_row {
  set row_runs {}
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x_min x_max inst
    if {[llength $run] > 0 && [lindex $run 1] == $x_min} {
      lset run 1 $x_max
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {[llength $run] > 0} {
        lappend row_runs $run
      }
      set run [list $x_min $x_max [list $inst]]
    }
  }
  lappend row_runs $run
  dict set runs $y $row_runs
}

# Each spare takes the free span nearest its cluster's centre, widest cells
# first. The fill under it is removed; what is left of the span is filled
# again at the end of the stage.
global_route -start_incremental
set spares {}
set removed_fill 0
set cluster 0
set wide_first {}
foreach {kind cell count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend wide_first [list $kind$index [$db findMaster $cell]]
  }
}
lappend wide_first [list tielo $tie_master]
set wide_first [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $wide_first]
foreach window $windows {
  lassign $window x_min y_min x_max y_max
  set x_centre [expr {($x_min + $x_max) / 2}]
  set y_centre [expr {($y_min + $y_max) / 2}]
  set label [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $block ${label}_low]
  foreach item $wide_first {
    lassign $item name master
    set width [$master getWidth]
    # a crowded cluster reaches out in steps of its own size
    set best {}
    for {set step 1} {$step <= 3 && [llength $best] == 0} {incr step} {
      set x_min [expr {$x_centre - $step * $reach_x}]
      set x_max [expr {$x_centre + $step * $reach_x}]
      set y_min [expr {$y_centre - $step * $reach_y}]
      set y_max [expr {$y_centre + $step * $reach_y}]
      dict for {y row_runs} $runs {
        if {$y < $y_min || $y >= $y_max} {
          continue
        }
        set index 0
        foreach run $row_runs {
          lassign $run run_min run_max
          if {$run_max - $run_min >= $width && $run_max > $x_min && $run_min < $x_max} {
            set x [expr {$x_centre - $width / 2}]
            set x [expr {$run_min + (($x - $run_min) / $site_width) * $site_width}]
            set x [expr {max($run_min, min($x, $run_max - $width))}]
            if {$x >= $x_min && $x + $width <= $x_max \
                && ![overlaps $x $y [expr {$x + $width}] [expr {$y + 1}] $keep_outs]} {
              set cost [expr {abs($x + $width / 2 - $x_centre) + 4 * abs($y - $y_centre)}]
              if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                set best [list $cost $y $index $x]
              }
            }
          }
          incr index
        }
      }
    }
    if {[llength $best] == 0} {
      error "spares: no room for ${label}_$name"
    }
    lassign $best cost y index x
    set row_runs [dict get $runs $y]
    lassign [lindex $row_runs $index] run_min run_max run_cells
    set kept {}
    foreach fill $run_cells {
      set box [$fill getBBox]
      if {[$box xMin] < $x + $width && [$box xMax] > $x} {
        odb::dbInst_destroy $fill
        incr removed_fill
      } else {
        lappend kept $fill
      }
    }
    # what is left either side of the spare stays free space
    set pieces {}
    set left_cells {}
    set right_cells {}
    foreach fill $kept {
      if {[[$fill getBBox] xMax] <= $x} {
        lappend left_cells $fill
      } else {
        lappend right_cells $fill
      }
    }
    if {$x > $run_min} {
      lappend pieces [list $run_min $x $left_cells]
    }
    if {$x + $width < $run_max} {
      lappend pieces [list [expr {$x + $width}] $run_max $right_cells]
    }
    dict set runs $y [lreplace $row_runs $index $index {*}$pieces]

    set inst [odb::dbInst_create $block $master ${label}_$name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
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
    lappend spares $inst
  }
  incr cluster
}
global_connect
puts "spares: $removed_fill fill cells removed under the spares"
check_placement -verbose -report_file_name $reports/spare_placement_faults.txt

set counts [dict create]
foreach inst $spares {
  dict incr counts [[$inst getMaster] getName]
}
dict for {cell count} $counts {
  puts "spares: $count $cell"
}
puts [format "spares: %d cells, %.2f%% of %d function cells" [llength $spares] \
  [expr {100.0 * [llength $spares] / $function_cells}] $function_cells]
set listing [open $reports/spares.txt w]
foreach inst $spares {
  set box [$inst getBBox]
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $listing

# the tie nets alone are routed; every other wire stays as it is
global_route -end_incremental
detailed_route -output_drc $reports/spares_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
puts "spares: [detailed_route_num_drvs] router violations left"

write_db $::env(SPARE_DB)
puts "spares: [expr {[clock seconds] - $started}] s"
