# Port wires behind the constraints' driver and from an ideal edge
#
# The timer that writes the timing model drives each input pin from an ideal
# edge at the pin, so a long wire from the pin to its first cell gets its full
# wire delay and a slower slew at that cell. Flat timing puts the constraints'
# driver in front of the same wire, which gives almost no wire delay there.
# This script times the routed block with the sign-off timer in both ways,
# one way a run (PORT_WIRE_SIDE driven or ideal), and writes for every port
# the setup and hold needs of each input and the latest and earliest
# clock-to-output times, taken at the pin, once for each clock that times the
# port (scan_en has two in scan shift). The ideal run takes the slews that
# the driven run gave at each input pin, as the model's tables are read at
# them.
#
# Run by sta with VIEW_MODE, VIEW_CORNER, VIEW_SDC (the mode's constraints),
# VIEW_SPEF (the corner's parasitics of the views), SLOW_LIBS, TYPICAL_LIBS,
# FAST_LIBS, FINAL_NETLIST, PORT_WIRE_SIDE, PORT_SLEWS (written by the driven
# run, read by the ideal run) and PORT_FIGURES (written).

proc fail {message} {
  puts stderr "port-wires: FAIL, $message"
  exit 1
}

set corner $::env(VIEW_CORNER)
set side $::env(PORT_WIRE_SIDE)
if {$side ni {driven ideal}} {
  fail "unknown side '$side'"
}
set libraries [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach library_file $libraries {
  read_liberty $library_file
}
read_verilog $::env(FINAL_NETLIST)
link_design isernia
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# the ideal run reads the constraints without set_driving_cell, as the model's
# session does, and gives each input the driven run's slews at its pin
if {$side eq "ideal"} {
  set sdc_dir [file rootname $::env(PORT_FIGURES)]_sdc
  file mkdir $sdc_dir
  set dropped 0
  foreach source [glob [file dirname $::env(VIEW_SDC)]/*.sdc] {
    set input [open $source]
    set lines [split [read $input] "\n"]
    close $input
    set output [open $sdc_dir/[file tail $source] w]
    foreach line $lines {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      puts $output $line
    }
    close $output
  }
  if {$dropped == 0} {
    fail "the constraints hold no set_driving_cell line to leave out"
  }
  read_sdc $sdc_dir/[file tail $::env(VIEW_SDC)]
  if {![file readable $::env(PORT_SLEWS)]} {
    fail "no slews of the driven run at $::env(PORT_SLEWS)"
  }
  source $::env(PORT_SLEWS)
} else {
  read_sdc $::env(VIEW_SDC)
}
set_propagated_clock [all_clocks]
suppress_msg 1010
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

proc time_ui {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc port_vertex {port} {
  return [lindex [[sta::get_port_pin_error port $port] vertices] 0]
}

# Clock arrival at each clock pin, the reference of every figure. The
# sign-off timer puts a driving cell's delay on the edge from the port to its
# loads, so behind the driver the times at the pin are read at its loads.
proc pin_arrivals {port rise_fall arrival_side} {
  global side
  if {$side eq "ideal"} {
    set vertices [list [port_vertex $port]]
  } else {
    set vertices {}
    set connected [[sta::get_port_pin_error port $port] connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_top_level_port] && [$load is_load]} {
        lappend vertices [lindex [$load vertices] 0]
      }
    }
    $connected finish
  }
  set times {}
  foreach vertex $vertices {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $arrival_side]
    if {$path ne "NULL" && $path ne ""} {
      lappend times [time_ui [$path arrival]]
    }
  }
  return $times
}

set clock_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  foreach clock_side {min max} {
    set times [pin_arrivals $source rise $clock_side]
    if {[llength $times] == 0} {
      fail "no arrival of $name at its pin"
    }
    dict set clock_pins $name $clock_side [tcl::mathfunc::$clock_side {*}$times]
  }
  dict set clock_pins $name port [get_full_name $source]
}
set clock_ports [lmap name [dict keys $clock_pins] {dict get $clock_pins $name port}]

set figures [open $::env(PORT_FIGURES) w]
puts $figures "# written by flow/port_wires.tcl: $side run of the $::env(VIEW_MODE) mode at the $corner corner, in ps"
puts $figures "# port check figure clock-pin; setup and hold needs at the pin, clock-to-output at the pin"
if {$side eq "driven"} {
  set slews [open $::env(PORT_SLEWS) w]
  puts $slews "# written by flow/port_wires.tcl: slews at the input pins behind the driver, $::env(VIEW_MODE) mode, $corner corner, in ps"
}
set counts [dict create input 0 output 0]
set pin_point [expr {$side eq "ideal" ? 0 : 1}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$side eq "driven" && $direction eq "input"} {
    set vertex [port_vertex $port]
    foreach rise_fall {rise fall} {
      foreach slew_side {min max} {
        set slew [time_ui [$vertex slew $rise_fall $slew_side]]
        if {![string is double -strict $slew]} {
          fail "no $rise_fall $slew_side slew at $name"
        }
        puts $slews [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $rise_fall $slew_side $slew $name]
      }
    }
  }
  if {$name in $clock_ports} {
    continue
  }

  # setup and hold needs from the pin, without clock uncertainty
  if {$direction eq "input"} {
    foreach path_end [find_timing_paths -from $port -path_delay min_max] {
      if {[$path_end is_path_delay] || ![$path_end is_check]} {
        continue
      }
      set path_side [$path_end min_max]
      set points [get_property $path_end points]
      set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points $pin_point] arrival]}]
      set clock [get_name [$path_end target_clk]]
      set capture [expr {$path_side eq "max" ? "min" : "max"}]
      set latency [expr {[time_ui [$path_end target_clk_delay]] - [dict get $clock_pins $clock $capture]}]
      set margin [time_ui [$path_end margin]]
      if {$path_side eq "max"} {
        puts $figures [format "%s setup %.3f %s" $name [expr {$data_delay - $latency + $margin}] [dict get $clock_pins $clock port]]
      } else {
        puts $figures [format "%s hold %.3f %s" $name [expr {$latency - $data_delay + $margin}] [dict get $clock_pins $clock port]]
      }
      dict incr counts input
    }
    continue
  }

  # latest and earliest clock-to-output at the pin, for each launching clock
  set vertex [port_vertex $port]
  foreach out_side {max min} {
    set worst {}
    foreach rise_fall {rise fall} {
      set iterator [$vertex path_iterator $rise_fall $out_side]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] all clock] || ![dict exists $clock_pins $clock]} {
          continue
        }
        # a path from an input with no register between, timed on the
        # input's clock, has no clock-to-output arc
        if {[[[$path start_path] pin] is_top_level_port]} {
          continue
        }
        set time [expr {[time_ui [$path arrival]] - [dict get $clock_pins $clock $out_side]}]
        if {![dict exists $worst $clock] || ($out_side eq "max" && $time > [dict get $worst $clock]) \
            || ($out_side eq "min" && $time < [dict get $worst $clock])} {
          dict set worst $clock $time
        }
      }
      $iterator finish
    }
    dict for {clock time} $worst {
      puts $figures [format "%s out_%s %.3f %s" $name $out_side $time [dict get $clock_pins $clock port]]
      dict incr counts output
    }
  }
}
close $figures
if {$side eq "driven"} {
  close $slews
}
if {[dict get $counts input] == 0 || [dict get $counts output] == 0} {
  fail "no figure of an input or of an output was found"
}
puts "port-wires: $side run of the $::env(VIEW_MODE) mode at the $corner corner, [dict get $counts input] input and [dict get $counts output] output figures"
