set_thread_count $::env(THREADS)
set started [clock seconds]
set reports $::env(REPORT_DIR)

# each mode at the slow and the fast corner
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set modes [dict keys $::env(MODE_SDCS)]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
set_dont_use $::env(DONT_USE)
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

# What each net connects, and where its cells stand, so that the nets that
# an edit touches lose their wires and are routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# As in the earlier stages, the arbiter's paths to the bank addresses get no
# hold buffers, and the nets into the address pins are held as they are.
set bank_addresses [get_pins {u_xlat_ram*/addr_in* u_bitmap_ram*/addr_in*}]
set arbiter {}
foreach cell [all_registers -cells] {
  if {[string match u_probe.* [get_full_name $cell]]} {
    lappend arbiter $cell
  }
}
set address_nets [get_nets -of_objects $bank_addresses]

# Timing on the routed block's extracted wires. The constraints are read
# once the wires are in, so that port budgets count from the arrival that
# extraction gives.
read_spef $::env(ROUTE_SPEF)
set ::clock_tree_built 1
dict for {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
timing_summary "eco before"
set failing 0
foreach scene [get_scenes] {
  if {[worst_slack -max -scene [get_name $scene]] < 0 || [worst_slack -min -scene [get_name $scene]] < 0} {
    set failing 1
  }
}

# Nets that the router left with violations are routed again from scratch.
set drc_nets {}
set report [open $reports/route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  if {[$block findNet $name] ne "NULL" && $name ni $drc_nets} {
    lappend drc_nets $name
  }
}
close $report
puts "eco: [llength $drc_nets] nets with router violations, setup or hold [expr {$failing ? "missed" : "met"}]"

if {!$failing && [llength $drc_nets] == 0} {
  puts "eco: nothing to repair"
} else {
  set before [net_signatures]

  global_route -start_incremental
  if {$failing} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    foreach mode $modes {
      set_mode $mode
      set_false_path -hold -from $arbiter -to $bank_addresses
    }
    # setup repair may have replaced some of these nets
    set address_nets [get_nets -of_objects $bank_addresses]
    set_dont_touch $address_nets
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    unset_dont_touch $address_nets
    foreach mode $modes {
      set_mode $mode
      unset_path_exceptions -hold -from $arbiter -to $bank_addresses
    }
    detailed_placement
  }
  global_route -end_incremental
  global_connect

  set after [net_signatures]
  set touched $drc_nets
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets routed again"

  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  puts "eco: [detailed_route_num_drvs] router violations left"
}

# The database is written ahead of extraction, which may drop the router's
# patches in the session.
write_db $::env(ECO_DB)
if {!$failing && [llength $drc_nets] == 0} {
  file copy -force $::env(ROUTE_SPEF) $::env(ECO_SPEF)
  # the copy keeps the date of the routed file, which would make the stage
  # look out of date to make on every call
  file mtime $::env(ECO_SPEF) [clock seconds]
} else {
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  timing_summary "eco after"
}

set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "eco: $antennas antenna violations"

# The arbiter's paths to the bank addresses were never padded, so a miss
# there stops the flow: the arbiter or the floorplan has to change.
foreach scene {func_slow func_fast} {
  set arbiter_path [lindex [find_timing_paths -path_delay min -from $arbiter -to $bank_addresses -scenes $scene -sort_by_slack] 0]
  set worst_path [lindex [find_timing_paths -path_delay min -to $bank_addresses -scenes $scene -sort_by_slack] 0]
  set arbiter_slack [get_property $arbiter_path slack]
  puts [format "eco: %s hold at the bank addresses %.1f ps from the arbiter, %.1f ps from %s" $scene \
    $arbiter_slack [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]]]
  if {$arbiter_slack < 0} {
    error "eco: hold from the arbiter to [get_full_name [get_property $arbiter_path endpoint]] fails by [format %.1f [expr {-$arbiter_slack}]] ps in $scene"
  }
}
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_hold_$name.txt
}
puts "eco: [expr {[clock seconds] - $started}] s"
