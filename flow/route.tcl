set_thread_count $::env(THREADS)
set started [clock seconds]
set reports $::env(REPORT_DIR)

# each mode at the slow and the fast corner
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(CTS_DB)
set block [ord::get_db_block]
set modes [dict keys $::env(MODE_SDCS)]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
dict for {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
source $::env(KIT_RC)
source $::env(KIT_ROUTE)

proc timing_summary {label} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

# Global route. The constraints are read again on its wires, so that port
# budgets count from the arrivals that the routed tree gives.
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion_global.rpt -verbose
estimate_parasitics -global_routing
dict for {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  read_sdc $sdc
}
timing_summary "route after global route"

# Repair on the global routes. As after the tree, the arbiter's paths to
# the bank addresses get no hold buffers, and the nets into the address pins
# are held as they are.
set bank_addresses [get_pins {u_xlat_ram*/addr_in* u_bitmap_ram*/addr_in*}]
set arbiter {}
foreach cell [all_registers -cells] {
  if {[string match u_probe.* [get_full_name $cell]]} {
    lappend arbiter $cell
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
foreach mode $modes {
  set_mode $mode
  set_false_path -hold -from $arbiter -to $bank_addresses
}
# the nets are taken after the setup repair, which may have replaced them
set address_nets [get_nets -of_objects $bank_addresses]
set_dont_touch $address_nets
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_touch $address_nets
foreach mode $modes {
  set_mode $mode
  unset_path_exceptions -hold -from $arbiter -to $bank_addresses
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
global_connect
estimate_parasitics -global_routing
timing_summary "route after repair"
foreach scene {func_slow func_fast} {
  set arbiter_path [lindex [find_timing_paths -path_delay min -from $arbiter -to $bank_addresses -scenes $scene -sort_by_slack] 0]
  set worst_path [lindex [find_timing_paths -path_delay min -to $bank_addresses -scenes $scene -sort_by_slack] 0]
  puts [format "route: %s hold at the bank addresses %.1f ps from the arbiter, %.1f ps from %s" $scene \
    [get_property $arbiter_path slack] [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]]]
}

# antennas on the global routes
set antennas [check_antennas -report_file $reports/route_antennas_global.txt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  global_connect
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $violations router violations and $antennas antenna violations left"

# Nothing may lie on a reserved M7 track. The floorplan blocks them, so a
# wire there means the router ignored the blockage.
set tech [$block getTech]
set m7 [$tech findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(RESERVED_PITCH) * $dbu)}]
set offset [expr {round($::env(RESERVED_OFFSET) * $dbu)}]
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set on_reserved 0
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
        }
      }
    } elseif {[$shape getTechLayer] eq $m7} {
      lappend boxes [list [$shape xMin] [$shape xMax]]
    }
    foreach box $boxes {
      lassign $box x_min x_max
      set track [expr {(($x_min + $x_max) / 2 - $offset) / $pitch * $pitch + $offset}]
      foreach x [list $track [expr {$track + $pitch}]] {
        if {$x_min < $x + $reach && $x_max > $x - $reach} {
          puts [format "route: %s has M7 metal from x %.3f to %.3f on the reserved track at %.3f" [$net getName] \
            [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($x) / $dbu}]]
          incr on_reserved
        }
      }
    }
  }
}
if {$on_reserved > 0} {
  error "route: $on_reserved M7 wires lie on reserved tracks"
}

# The database is written ahead of extraction, which may drop the router's
# patches in the session.
write_db $::env(ROUTE_DB)
report_design_area
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(ROUTE_SPEF)
read_spef $::env(ROUTE_SPEF)
timing_summary "route extracted"
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew capacitance fanout} > $reports/route_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 10 -fields {slew capacitance fanout} > $reports/route_hold_$name.txt
}
puts "route: [expr {[clock seconds] - $started}] s"
