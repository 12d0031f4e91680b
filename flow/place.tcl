set_thread_count $::env(THREADS)
set started [clock seconds]
set reports $::env(REPORT_DIR)
set flow_dir [file dirname [info script]]

read_db $::env(GRID_DB)
set block [ord::get_db_block]
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Any warning while the constraints are read, such as a name that matches
# nothing, stops the flow.
log_begin $reports/sdc.log
read_sdc $::env(FLOW_SDC)
log_end
set log [open $reports/sdc.log]
set warnings [lsearch -all -inline [split [read $log] "\n"] {*WARNING*}]
close $log
if {[llength $warnings] > 0} {
  error "place: the constraints gave warnings:\n[join $warnings \n]"
}
source $::env(KIT_RC)
source $::env(KIT_ROUTE)

# units with a region of their own
if {$::env(UNIT_REGIONS) ne ""} {
  source $flow_dir/regions.tcl
}

# first placement, for the pins and the scan order
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $flow_dir/pins.tcl
source $flow_dir/scan_stitch.tcl

# Every endpoint must be timed, by a clock or by a bound on its path. The
# scan inputs and outputs are left out, because mission mode holds scan_en
# low and the shift mode times them.
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
set log [open $reports/unconstrained.txt]
set unconstrained {}
foreach line [split [read $log] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin] || [string match scan_out* $pin]} {
    continue
  }
  if {[regexp {^(.*)/SI$} $pin -> inst_name] && [string match SDF* [[[$block findInst $inst_name] getMaster] getName]]} {
    continue
  }
  set target [expr {[string first / $pin] >= 0 ? [get_pins $pin] : [get_ports $pin]}]
  if {[llength [find_timing_paths -to $target -path_delay max]] > 0} {
    continue
  }
  lappend unconstrained $pin
}
close $log
if {[llength $unconstrained] > 0} {
  error "place: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# Cells that the first placement put in a crowded box of the core get empty
# sites on their right, so that the timing-driven placement spreads them
# and leaves the box at no more than the mean density. PAD_BOX holds one or
# more boxes, each as x_min y_min x_max y_max sites in um from the core's
# corner; a cell in several boxes takes the most sites.
if {$::env(PAD_BOX) ne ""} {
  if {[llength $::env(PAD_BOX)] % 5 != 0} {
    error "place: PAD_BOX needs five numbers for each box, not '$::env(PAD_BOX)'"
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set pads {}
  foreach {x_min y_min x_max y_max pad_sites} $::env(PAD_BOX) {
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu}]
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        incr inside
        set name [$inst getName]
        if {![dict exists $pads $name] || [dict get $pads $name] < $pad_sites} {
          dict set pads $name $pad_sites
        }
      }
    }
    puts "place: $inside cells padded by $pad_sites sites in $x_min $y_min $x_max $y_max"
  }
  foreach pad_sites [lsort -integer -unique [dict values $pads]] {
    set_placement_padding -instances [dict keys [dict filter $pads value $pad_sites]] -right $pad_sites
  }
}

# timing-driven placement and repair
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# a buffer on every port but the clocks
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk ring_clk} || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  # bracket-free names, because a bus bit's brackets in an instance name do
  # not survive the parasitics round trip in sign-off
  set name [string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    # An output whose net also feeds other cells gets a buffer of its own.
    # Synthesis drives equal outputs from one port's net, and the timing
    # model then carries that port's load into the others' arcs.
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name ${name}_port -net_name ${name}_buffered
  } else {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name ${name}_port -net_name ${name}_buffered
  }
}

# Setup repair takes out port buffers on paths with slack to spare, which
# leaves ports that meet logic directly, so every port buffer is held as it
# is.
if {$::env(PORT_BUFFERS_HELD)} {
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    foreach iterm [$net getITerms] {
      if {[string match ${name}_port* [[$iterm getInst] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        incr held
      }
    }
  }
  puts "place: $held port buffers held"
}

# Port buffers at their pins: each is moved to the point of the core nearest
# its pin before legalization, and fixed once legal, so that the wire between
# a port and its first cell stays short.
set port_buffers {}
if {$::env(PORT_BUFFERS_AT_PINS)} {
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] in {clk ring_clk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "place: [$bterm getName] meets [llength $iterms] cells, not one port buffer"
    }
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
  }
  puts "place: [llength $port_buffers] port buffers moved to their pins"
}

# the asynchronous reset inputs are timed only by a maximum delay, so later
# repair sees no reason for their buffers and removes them
foreach name {rst_n ring_rst_n} {
  set iterms [[[$block findBTerm $name] getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "place: no port buffer on $name"
  }
  $buffer setDoNotTouch 1
}

# Repair buffers no net that case analysis holds constant, so the scan
# enable is freed while it runs, which gives scan_en its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# scan enable tree
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set tree_fanout 0
set tree_depth 0
while {[llength $tree_nets] > 0} {
  set next {}
  foreach net $tree_nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        incr tree_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set tree_fanout [expr {max($tree_fanout, $fanout)}]
  }
  set tree_nets $next
  incr tree_depth
}
puts "place: scan_en tree of $tree_buffers buffers in $tree_depth levels, fanout at most $tree_fanout"
if {$tree_fanout > $::env(SCAN_ENABLE_FANOUT)} {
  error "place: a net of the scan_en tree drives $tree_fanout loads"
}

# spare cells, where the level places them with the logic
if {$::env(SPARES_IN_PLACE)} {
  source $flow_dir/spares_place.tcl
}

# legal placement
detailed_placement
check_placement -verbose -report_file_name $reports/placement_faults.txt
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}

# supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "place: $unconnected supply pins are on no net"
}

# results
write_db $::env(PLACE_DB)
write_def $::env(PLACED_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(PLACED_NETLIST)

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} > $reports/place_paths.txt
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts "place: worst ten paths, slack in ps"
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  puts [format "  %8.1f  %s -> %s" {*}$path]
}

# Static drop estimate with the specification's macro powers and a uniform
# activity. Before the clock tree a clock gate drives its whole branch, so a
# point near a gate reads worse than the routed block will.
foreach {master power} $::env(MACRO_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
  }
}
set_power_activity -global -activity $::env(POWER_ACTIVITY)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
}

# congestion estimate
global_route -allow_congestion -verbose
puts "place: [expr {[clock seconds] - $started}] s"
