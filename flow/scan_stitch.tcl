set stitch_block [ord::get_db_block]
set stitch_core [$stitch_block getCoreArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [input_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [input_net $inst A]
    } else {
      return ""
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# scan flip-flops by clock
set scan_cells {}
foreach inst [$stitch_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}
set domains [dict create]
foreach inst $scan_cells {
  set source [clock_source [input_net $inst CLK]]
  if {$source ni {clk ring_clk}} {
    error "scan: [$inst getName] is clocked from '$source', not from clk or ring_clk"
  }
  dict lappend domains $source $inst
}

# A synchronizer's first stage must shift straight into its second stage, so
# that its output reaches no other register and never a scan output.
set first_names $::env(SCAN_FIRST_STAGES)
set second_of [dict create]
foreach inst $scan_cells {
  regexp {([^.]+?)(\[\d+\])?(\$[^.]*)?$} [$inst getName] -> register
  if {$register ni $first_names} {
    continue
  }
  set seconds {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match SDF* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend seconds $load
          }
        } elseif {![[$load getMaster] isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set seconds [lsort -unique $seconds]
  if {[llength $seconds] != 1} {
    error "scan: first stage [$inst getName] reaches [llength $seconds] registers, not one second stage"
  }
  dict set second_of $inst [lindex $seconds 0]
}
puts "scan: [dict size $second_of] synchronizer first stages kept ahead of their second stages"

# Registers are ordered along a serpentine over bands of the core, which keeps
# each link short, and each first stage then moves in ahead of its second.
proc serpentine {cells} {
  global stitch_core
  set band_height [expr {round($::env(SCAN_BAND) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$stitch_core yMin]) / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Falling-edge registers lead their chain, so that each shifts once a cycle.
proc order_chain {cells} {
  global second_of
  set falling {}
  set rising {}
  foreach inst $cells {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set firsts [dict keys $second_of]
  set ordered {}
  foreach inst [concat [serpentine $falling] [serpentine $rising]] {
    if {$inst in $firsts} {
      continue
    }
    dict for {first second} $second_of {
      if {$second eq $inst} {
        lappend ordered $first
      }
    }
    lappend ordered $inst
  }
  if {[llength $ordered] != [llength $cells]} {
    error "scan: a first stage and its second stage are in different clock domains"
  }
  return $ordered
}

# chains 0 to 6 share the core registers, the last chain takes the ring's
set chain_count $::env(SCAN_CHAINS)
set ring_chain $::env(SCAN_RING_CHAIN)
set core_chains [expr {$chain_count - 1}]
set core_order [order_chain [dict get $domains clk]]
set ring_order [order_chain [dict get $domains ring_clk]]
set chains [dict create $ring_chain $ring_order]
set start 0
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains - 1}]
  while {[dict exists $second_of [lindex $core_order $end]]} {
    incr end
  }
  dict set chains $chain [lrange $core_order $start $end]
  set start [expr {$end + 1}]
}

# stitching
proc output_net {inst} {
  global stitch_block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $stitch_block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc tie_off_load {bterm} {
  set net [$bterm getNet]
  set load $bterm
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      return [list $load $net $inst]
    }
    if {![string match BUF* $master_name]} {
      return ""
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  return ""
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report "# written by flow/scan_stitch.tcl. Each chain shifts from scan_in to scan_out through SI and QN, so every register inverts."
dict for {chain cells} $chains {
  set scan_in [$stitch_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  set previous [$scan_in getNet]
  foreach inst $cells {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the netlist: its tie is cut off and the last
  # register drives the port's buffer instead
  set tie [tie_off_load $scan_out]
  if {$tie eq ""} {
    error "scan: scan_out\[$chain\] is not tied off in the netlist"
  }
  lassign $tie load tie_net tie_inst
  $load disconnect
  $load connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $tie_net
  }

  set last [lindex $cells end]
  if {[dict exists $second_of $last]} {
    error "scan: chain $chain ends on the first stage [$last getName]"
  }
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  puts $report "chain $chain $clock [llength $cells]"
  foreach inst $cells {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $chain on $clock, [llength $cells] registers"
}
close $report
