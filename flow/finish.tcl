set_thread_count $::env(THREADS)
set started [clock seconds]
set reports $::env(REPORT_DIR)

# each mode at the slow and the fast corner, timed once the wires are extracted
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set modes [dict keys $::env(MODE_SDCS)]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
source $::env(KIT_RC)

# fill
filler_placement $::env(FILL_CELLS)
global_connect

# The kit's DRC deck wants every row full, so a gap of even one site fails.
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set x [$row_box xMin]
  set row_spans [expr {[dict exists $spans [$row_box yMin]] ? [dict get $spans [$row_box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $row_spans] {
    lassign $span x_min x_max
    if {$x_max <= [$row_box xMin] || $x_min >= [$row_box xMax]} {
      continue
    }
    if {$x_min > $x} {
      incr gaps
    }
    set x [expr {max($x, $x_max)}]
  }
  if {$x < [$row_box xMax]} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "finish: $gaps gaps are left in the rows"
}
puts "finish: every row is full"

# checks
check_placement -verbose -report_file_name $reports/final_placement_faults.txt
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "finish: $unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# router checks, fixed wires and macros included
drt::check_drc -output_file $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "finish: $markers router check markers, [check_antennas -report_file $reports/final_antennas.txt] antenna violations"

# The database and the DEF are written ahead of extraction, which may drop
# the router's patches in the session.
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(FINAL_NETLIST)

# final timing on extracted wires, with port budgets from their arrivals
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(FINAL_SPEF)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
dict for {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "finish: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
report_clock_skew -scenes func_slow > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew capacitance fanout} > $reports/final_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 10 -fields {slew capacitance fanout} > $reports/final_hold_$name.txt
}
report_design_area
puts "finish: [expr {[clock seconds] - $started}] s"
