# Slews at gates with an input held constant, as the sign-off timer reads them
#
# Sign-off's timer takes a gate's output slew as the worst over all its input
# arcs, those from pins that case analysis or a tie cell holds constant
# included. The timer that writes the timing model leaves the constant pins'
# arcs out. Where a constant pin's slew is the slower, as at the NAND2 that the
# inverted test_mode gates into m_result_tvalid in the speed grade, the model's
# arcs behind that gate came out faster than the flat block's. This script
# times the flat block with the sign-off timer and writes the slews of every
# output that has a timing arc from a constant input, for the model's session
# to take as assigned transitions.
#
# Run by sta with VIEW_MODE, VIEW_CORNER, VIEW_SDC (the mode's constraints),
# VIEW_SPEF (the corner's parasitics of the views), SLOW_LIBS, TYPICAL_LIBS,
# FAST_LIBS, FINAL_NETLIST and CONSTANT_SLEWS (the file written).

proc fail {message} {
  puts stderr "constant-slews: FAIL, $message"
  exit 1
}

set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach library_file $libraries {
  read_liberty $library_file
}
read_verilog $::env(FINAL_NETLIST)
link_design isernia
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 2

proc constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Constant drivers: the ports that case analysis holds and the outputs of tie
# cells. From them the constant nets are followed to their loads, and a load
# whose cell drives a switching output through a timing arc is taken.
set drivers {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [constant [sta::get_port_pin_error port $port]]} {
    lappend drivers $port
  }
}
set held $drivers
set held_ports [llength $drivers]
set tie_cells 0
foreach lib_cell [get_lib_cells */*] {
  if {[llength [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == input"]] > 0} {
    continue
  }
  foreach cell [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[constant $pin]} {
        lappend drivers $pin
        incr tie_cells
      }
    }
  }
}
if {$held_ports == 0} {
  fail "no input port is held constant by the constraints of this mode"
}

set seen [dict create]
set outputs [dict create]
while {[llength $drivers] > 0} {
  set next {}
  foreach driver $drivers {
    if {[lsearch -exact $held $driver] >= 0} {
      set net [get_nets -quiet [get_full_name $driver]]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      set name [get_full_name $load]
      if {[dict exists $seen $name] || [get_property $load direction] ne "input" || ![constant $load]} {
        continue
      }
      dict set seen $name 1
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {[constant $output]} {
          lappend next $output
        } elseif {[llength [get_timing_edges -from $load -to $output]] > 0} {
          dict set outputs [get_full_name $output] $output
        }
      }
    }
  }
  set drivers $next
}

set file [open $::env(CONSTANT_SLEWS) w]
puts $file "# written by flow/constant_slews.tcl: slews of the $::env(VIEW_MODE) mode at the $corner corner, in ps, at outputs"
puts $file "# with a timing arc from an input held constant, as the sign-off timer reads them"
foreach name [lsort -dictionary [dict keys $outputs]] {
  set vertex [lindex [[dict get $outputs $name] vertices] 0]
  foreach rise_fall {rise fall} {
    foreach side {min max} {
      set slew [sta::time_sta_ui [$vertex slew $rise_fall $side]]
      if {![string is double -strict $slew]} {
        fail "no $rise_fall $side slew at $name"
      }
      puts $file [format "set_assigned_transition -%s -%s %.3f \[get_pins {%s}\]" $rise_fall $side $slew $name]
    }
  }
}
close $file
puts "constant-slews: $::env(VIEW_MODE) mode, $corner corner, [dict size $outputs] outputs behind constant inputs, from $held_ports held ports and $tie_cells tie cell outputs"
