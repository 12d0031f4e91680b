set_thread_count $::env(THREADS)
set started [clock seconds]
set reports $::env(REPORT_DIR)

# each mode at the slow and the fast corner
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set modes [dict keys $::env(MODE_SDCS)]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
set_dont_use $::env(DONT_USE)
dict for {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  read_sdc $sdc
  set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
}
source $::env(KIT_RC)
source $::env(KIT_ROUTE)

# Clock wires are estimated as M5, the layer that the trunks take, in place
# of the platform's average of all layers, which is nearly three times as
# resistive.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock net here
# and joined to the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "cts: [$inst getName] is not clocked from clk"
  }
  $iterm disconnect
  lappend macro_clocks $iterm
}
puts "cts: [llength $macro_clocks] SRAM clock pins set aside"

# clock trees for clk and ring_clk
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
report_cts -out_file $reports/cts.txt

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer of clk, so that it is clocked with
# the registers. Only buffers reached from the port count, so that no SRAM
# lands behind a clock gate.
set leaf_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set leaf 0
      foreach load [$output getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isClocked] && ![$load_master isBlock] && ![string match ICG* [$load_master getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaf_buffers $inst
      } else {
        lappend next $output
      }
    }
  }
  set nets $next
}
if {[llength $leaf_buffers] == 0} {
  error "cts: the clk tree has no leaf buffers"
}

set dbu [$block getDbUnitsPerMicron]
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  set name "[string map {\\ "" [ _ ] _ . _} [$macro getName]]_clock"
  make_instance $name $::env(CTS_MACRO_BUFFER)
  make_net ${name}_net
  connect_pin [$feed getName] $name/A
  connect_pin ${name}_net $name/Y
  $iterm connect [$block findNet ${name}_net]
  [$block findNet ${name}_net] setSigType CLOCK

  set buffer [$block findInst $name]
  set box [$macro getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $dbu}]
  } else {
    set x [expr {[$box xMin] - $dbu - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s, leaf buffer %s %.1f um away" [$macro getName] [$feed getName] \
    [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}
global_connect
detailed_placement

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree gives real arrivals.
set ::clock_tree_built 1
estimate_parasitics -placement
dict for {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc timing_summary {label} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

timing_summary "cts before repair"
report_clock_skew -scenes func_slow
report_clock_latency -scenes func_slow

# The arbiter's paths to the bank addresses get no hold buffers: one there
# would also slow the arbiter, which has no cycle time to spare and is long
# enough for hold on its own. The nets into the address pins are held as
# they are, so that the load side is padded ahead of the bank multiplexer.
set bank_addresses [get_pins {u_xlat_ram*/addr_in* u_bitmap_ram*/addr_in*}]
if {[llength $bank_addresses] != 4 * 8 + 4 * 7} {
  error "cts: found [llength $bank_addresses] bank address pins, not 60"
}
set arbiter {}
foreach cell [all_registers -cells] {
  if {[string match u_probe.* [get_full_name $cell]]} {
    lappend arbiter $cell
  }
}
set address_nets [get_nets -of_objects $bank_addresses]

# setup and hold repair at both corners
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
global_connect
estimate_parasitics -placement
timing_summary "cts after repair"

report_checks -path_delay min -to $bank_addresses -scenes func_fast -format end -group_path_count 60 > $reports/cts_address_hold.txt
foreach scene {func_slow func_fast} {
  set arbiter_path [lindex [find_timing_paths -path_delay min -from $arbiter -to $bank_addresses -scenes $scene -sort_by_slack] 0]
  set worst_path [lindex [find_timing_paths -path_delay min -to $bank_addresses -scenes $scene -sort_by_slack] 0]
  puts [format "cts: %s hold at the bank addresses %.1f ps from the arbiter, %.1f ps from %s" $scene \
    [get_property $arbiter_path slack] [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]]]
}

# results
check_placement -verbose -report_file_name $reports/cts_placement_faults.txt
report_clock_skew -scenes func_slow > $reports/cts_skew.txt
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew capacitance fanout} > $reports/cts_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 10 -fields {slew capacitance fanout} > $reports/cts_hold_$name.txt
}
report_design_area
write_db $::env(CTS_DB)
puts "cts: [expr {[clock seconds] - $started}] s"
