# clock insertion delay and skew at the port registers of the routed block,
# at the slow corner in mission mode: the registers that take an input port
# or drive an output port, with the arrival of the rising clock edge at each
# clock pin counted from the pins behind the clock port
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design isernia
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# arrivals are searched once, before paths are read from the vertices
report_worst_slack -max -digits 2

proc fail {message} {
  puts "port-clock: FAIL, $message"
  exit 1
}

proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# arrival at the loads of each clock port
set origins {}
foreach clock {clk ring_clk} {
  set times {}
  set connected [[sta::get_port_pin_error port [get_ports $clock]] connected_pin_iterator]
  while {[$connected has_next]} {
    set load [$connected next]
    if {![$load is_top_level_port] && [$load is_load]} {
      set time [clock_arrival $load max]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  $connected finish
  if {[llength $times] == 0} {
    fail "no arrival of $clock behind its port"
  }
  dict set origins $clock [tcl::mathfunc::min {*}$times]
}

set groups {
  build  {s_build_*}
  probe  {s_probe_*}
  result {m_result_*}
  ring   {ring_in_* ring_out_*}
}
puts [format "%-7s %-9s %9s %9s %9s %9s %9s" group clock registers "min ps" "mean ps" "max ps" "skew ps"]
set every {}
foreach {group patterns} $groups {
  set registers {}
  foreach port [get_ports $patterns] {
    # the registers at the other end of every timed path of the port
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path_end $ends {
      set pin [get_property $path_end $side]
      if {[get_property $pin is_port]} {
        continue
      }
      # a clock gate that starts a path is no port register
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin eq "" || ![get_property $clock_pin is_register_clock]} {
        continue
      }
      dict set registers [get_full_name $cell] 1
    }
  }
  if {[dict size $registers] == 0} {
    fail "no port register in the $group group"
  }
  set by_clock {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      fail "$name has no CLK pin"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "$name is clocked by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set time [clock_arrival $pin max]
    if {$time eq ""} {
      fail "no clock arrival at $name"
    }
    set insertion [expr {$time - [dict get $origins $clock]}]
    dict lappend by_clock $clock $insertion
    puts [format "register %-7s %-60s %8.1f" $group $name $insertion]
  }
  dict for {clock times} $by_clock {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts [format "%-7s %-9s %9d %9.1f %9.1f %9.1f %9.1f" $group $clock [llength $times] $low $mean $high [expr {$high - $low}]]
    dict lappend every $clock {*}$times
  }
}
dict for {clock times} $every {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts [format "%-7s %-9s %9d %9.1f %9.1f %9.1f %9.1f" all $clock [llength $times] $low $mean $high [expr {$high - $low}]]
}
puts "port-clock: PASS, insertion delay and skew at the port registers measured"
