# usage: sta -threads N -exit scripts/path_classes.tcl
# with CLASS_NETLIST, CLASS_SPEF, CLASS_TABLE, SLOW_LIBS and FLOW_SDC
# in the environment

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLASS_NETLIST)
link_design isernia
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
suppress_msg 1010

# path classes, by start and end point, first match wins
set classes {
  build_input      {^s_build_}                      {u_build_in}
  xlat_address     {^u_probe\.}                     {^u_xlat_ram.*/(addr_in|ce_in|we_in)}
  bitmap_address   {^u_probe\.}                     {^u_bitmap_ram.*/(addr_in|ce_in|we_in)}
  xlat_write       {u_translate\.}                  {u_translate\.port_}
  rebuild_state    {u_rebuild\.}                    {u_rebuild\.}
  rebuild_read     {u_rebuild\.}                    {u_build_in\.port_}
  table_lookup     {u_value_ram|u_code_ram}         {u_table\.}
  hasher           {u_hasher\.|active_key}          {u_hasher\.|u_table\.}
  window_loop      {^u_probe\.u_window\.}           {^u_probe\.u_window\.}
  reset_outputs    {reset_held}                     {^(m_result_tvalid|s_probe_tready)$}
  reset_other      {reset_held}                     {.}
  probe_input      {^s_probe_}                      {.}
  result_ready     {^m_result_tready}               {.}
  result_output    {.}                              {^m_result_}
  probe_other      {^u_probe\.}                     {.}
  load_other       {^u_load\.}                      {.}
}

proc class_of {start end} {
  global classes
  foreach {name start_pattern end_pattern} $classes {
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      return $name
    }
  }
  return other
}

# Every endpoint within the window of slack, with its worst path, so that a
# class that passes still shows its worst slack. The counts and cells of a
# class are those of its endpoints that miss.
set window [expr {[info exists ::env(CLASS_WINDOW)] ? $::env(CLASS_WINDOW) : 150}]
set paths [find_timing_paths -path_delay max -slack_max $window -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
set failing 0
set count [dict create]
set pairs [dict create]
set worst [dict create]
set cells [dict create]
set example [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub {/[A-Z]+$} $start {} start
  set name [class_of $start $end]
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
    dict set example $name "$start -> $end"
  }
  if {$slack >= 0} {
    continue
  }
  incr failing
  dict incr count $name
  regsub -all {\[\d+\]|\$_\w+|/\w+$} "$start -> $end" {} pair
  dict incr pairs "$name: $pair"
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {[string first / $pin_name] >= 0} {
      dict set cells $name [file dirname $pin_name] 1
    }
  }
}

# cells on any failing path, by threshold flavour
set failing_cells [dict create]
dict for {name members} $cells {
  foreach cell [dict keys $members] {
    dict set failing_cells $cell 1
  }
}
set flavours [dict create R 0 L 0 SL 0 other 0]
foreach cell [dict keys $failing_cells] {
  set master [get_property [get_cells $cell] ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}

set output [open $::env(CLASS_TABLE) w]
puts $output "# written by scripts/path_classes.tcl from $::env(CLASS_NETLIST) and $::env(CLASS_SPEF) with $::env(FLOW_SDC)"
puts $output [format "%-16s %9s %10s %6s  %s" class endpoints worst_ps cells "worst path"]
set total 0
foreach {name - -} [concat $classes {other - -}] {
  if {![dict exists $worst $name]} {
    puts $output [format "%-16s %9d %10s %6d" $name 0 "over $window" 0]
    continue
  }
  set number [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
  set members [expr {[dict exists $cells $name] ? [dict size [dict get $cells $name]] : 0}]
  puts $output [format "%-16s %9d %10.1f %6d  %s" $name $number [dict get $worst $name] $members [dict get $example $name]]
  incr total $number
}
puts $output [format "%-16s %9d" total $total]
puts $output ""
puts $output "register groups of the failing endpoints"
dict for {pair number} $pairs {
  puts $output [format "%6d  %s" $number $pair]
}
puts $output ""
puts $output [format "cells on failing paths: %d (RVT %d, LVT %d, SLVT %d, other %d)" [dict size $failing_cells] \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [dict get $flavours other]]

# the reset to the two output gates, which may pass
foreach port {m_result_tvalid s_probe_tready} {
  set path [lindex [find_timing_paths -path_delay max -from [get_cells -hierarchical *reset_held*] -to [get_ports $port]] 0]
  if {$path ne ""} {
    puts $output [format "reset to %s: %.1f ps" $port [get_property $path slack]]
  }
}
close $output
puts "path-classes: $failing failing endpoints, table in $::env(CLASS_TABLE)"
