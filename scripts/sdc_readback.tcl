proc fail {message} {
  puts "sdc-readback: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set step [setting READBACK_STEP]
set folder [setting READBACK_DIR]
set crossings [setting READBACK_CROSSINGS]
file mkdir $folder

# Exact equality is expected, since both sides are timed by one timer on the
# same netlist, parasitics and libraries. The exported file writes every time
# to 0.0001 ps and the own constraints hold whole picoseconds, so 0.01 ps
# covers the rounding of the written file and nothing else.
set tolerance 0.01

# one side at one corner
# Each side is read in a session of its own, as sign-off times one mode and
# corner a session, so that the mean clock arrival of the own constraints is
# measured at that corner alone and neither side sees the other's clocks.
if {$step in {own exported}} {
  set corner [setting READBACK_CORNER]
  set constraints [setting READBACK_SDC]
  if {![file readable $constraints]} {
    fail "no $step constraints at $constraints"
  }
  if {$corner eq "slow"} {
    set libraries [setting SLOW_LIBS]
  } elseif {$corner eq "fast"} {
    set libraries [setting FAST_LIBS]
  } else {
    fail "unknown corner '$corner'"
  }

  # The kit's cell libraries hold timing groups on output pins, which the
  # timer skips with warning 1212 on every read.
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog [setting READBACK_NETLIST]
  link_design isernia
  read_spef [setting READBACK_SPEF]

  # The exported file must stand alone, so only the own side gets the built
  # tree and propagated clocks, which sign-off gives it too. Any message
  # while the file is read means a line that was not taken as written.
  if {$step eq "own"} {
    set ::clock_tree_built 1
  }
  sta::redirect_string_begin
  set code [catch {read_sdc $constraints} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$code != 0} {
    fail "the timer stopped reading $constraints at $corner: $result"
  }
  if {$messages ne ""} {
    puts $messages
    set count [llength [split $messages "\n"]]
    fail "$count messages while reading $constraints at $corner, first: [lindex [split $messages "\n"] 0]"
  }
  if {$step eq "own"} {
    set_propagated_clock [all_clocks]
  }

  set lines {}
  foreach clock [all_clocks] {
    lappend lines [list clock [get_name $clock]]
  }

  # Port delays count from the register nearest the mean clock arrival. The
  # own constraints choose it in this session, and the exported file names
  # the one chosen when it was written, so both are kept to explain a
  # difference.
  set references {}
  if {$step eq "own"} {
    foreach key [array names ::clock_arrival::chosen] {
      lassign [split $key ,] clock pin
      dict set references $clock $pin
    }
  } else {
    set input [open $constraints]
    foreach line [split [read $input] "\n"] {
      if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
          $line all clock pin]} {
        dict set references $clock $pin
      }
    }
    close $input
  }
  dict for {clock pin} $references {
    lappend lines [list reference $clock $pin]
  }
  # Crossings into synchronizers
  # The bound into u_ring_active_sync repeats the general bound on
  # ring_rst_n, so the slacks stay the same without it. The exported file is
  # therefore also read for the bounds that name each first stage.
  foreach name $crossings {
    set stage [get_pins -quiet $name.meta*/D]
    if {[llength $stage] == 0} {
      fail "the netlist has no first stage $name.meta* of a synchronizer"
    }
    set worst "-"
    set kinds {}
    foreach path_end [find_timing_paths -to $stage -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![string is double -strict $slack]} {
        fail "slack '$slack' into $name at $corner is no number"
      }
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
      lappend kinds [expr {[$path_end is_path_delay] ? "bound" : "check"}]
    }
    lappend lines [list crossing $name $worst [join [lsort -unique $kinds] ,]]
  }
  if {$step eq "exported"} {
    set input [open $constraints]
    set commands {}
    set command ""
    foreach line [split [read $input] "\n"] {
      append command [string trimright $line "\\"] " "
      if {![string match {*\\} $line]} {
        lappend commands $command
        set command ""
      }
    }
    close $input
    foreach command $commands {
      if {[regexp {^set_max_delay\s.*-to\s+(.*\S)\s+(\S+)\s*$} $command all targets bound]} {
        set kind max_delay
      } elseif {[regexp {^set_false_path\s+-hold\s.*-to\s+(.*\S)\s*$} $command all targets]} {
        set kind hold
        set bound -
      } else {
        continue
      }
      foreach {all name} [regexp -all -inline {\{([^{}]+)\.meta[^{}]*\}} $targets] {
        lappend lines [list named $name $kind $bound]
      }
    }
  }

  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    # The endpoints are counted too, since a bound that is lost moves its
    # endpoints into another group, often without changing a worst slack.
    set slacks {}
    set counts {}
    foreach side {max min} {
      set worst "-"
      set path_ends [find_timing_paths -path_group [list $group] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $path_ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![string is double -strict $slack]} {
          fail "slack '$slack' of $group at $corner is no number"
        }
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
      lappend counts [llength $path_ends]
    }
    lappend lines [list group $group {*}$slacks {*}$counts]
  }
  lappend lines [list end $step $corner]

  set output [open $folder/${step}_$corner.txt w]
  puts $output [join $lines "\n"]
  close $output
  puts "sdc-readback: $step constraints timed at the $corner corner"
  exit 0
}

if {$step ne "compare"} {
  fail "unknown step '$step'"
}

# both sides at both corners
proc read_side {path} {
  if {![file readable $path]} {
    fail "no slacks at $path"
  }
  set input [open $path]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  set clocks {}
  set groups {}
  set references {}
  set crossings {}
  set names {}
  set ended 0
  foreach line $lines {
    if {$ended} {
      fail "[file tail $path] goes on after its end line"
    }
    if {[catch {llength $line}]} {
      fail "[file tail $path] holds a line that is no list: $line"
    }
    switch -- [lindex $line 0] {
      clock {
        if {[llength $line] != 2} {
          fail "[file tail $path] holds an unreadable clock line: $line"
        }
        lappend clocks [lindex $line 1]
      }
      group {
        if {[llength $line] != 6} {
          fail "[file tail $path] holds an unreadable group line: $line"
        }
        lassign $line kind name setup hold setup_count hold_count
        foreach value [list $setup $hold] {
          if {$value ne "-" && ![string is double -strict $value]} {
            fail "[file tail $path] gives $name a slack of '$value'"
          }
        }
        foreach value [list $setup_count $hold_count] {
          if {![string is integer -strict $value]} {
            fail "[file tail $path] gives $name an endpoint count of '$value'"
          }
        }
        dict set groups $name [list $setup $hold $setup_count $hold_count]
      }
      reference {
        if {[llength $line] != 3} {
          fail "[file tail $path] holds an unreadable reference line: $line"
        }
        dict set references [lindex $line 1] [lindex $line 2]
      }
      crossing {
        if {[llength $line] != 4 || ([lindex $line 2] ne "-" && ![string is double -strict [lindex $line 2]])} {
          fail "[file tail $path] holds an unreadable crossing line: $line"
        }
        dict set crossings [lindex $line 1] [lrange $line 2 3]
      }
      named {
        if {[llength $line] != 4} {
          fail "[file tail $path] holds an unreadable named line: $line"
        }
        dict lappend names [lindex $line 1] [lindex $line 2] [lindex $line 3]
      }
      end {
        set ended 1
      }
      default {
        fail "[file tail $path] holds an unknown line: $line"
      }
    }
  }
  if {!$ended} {
    fail "[file tail $path] has no end line"
  }
  return [list $clocks $groups $references $crossings $names]
}

proc shown {value} {
  if {$value eq "-"} {
    return "-"
  }
  return [format %.3f $value]
}

set mode [setting READBACK_MODE]
set failures {}
set references {}
set lines {}
set layout "%-6s %-6s %-12s %11s %11s %11s %11s %13s %13s  %s"
lappend lines [format $layout mode corner group "own setup" "exp setup" "own hold" "exp hold" \
  "own ends" "exp ends" note]
set named_lines {}
foreach corner {slow fast} {
  lassign [read_side $folder/own_$corner.txt] own_clocks own_groups own_references own_crossings
  lassign [read_side $folder/exported_$corner.txt] exported_clocks exported_groups exported_references \
    exported_crossings exported_names
  if {[llength $own_clocks] == 0} {
    fail "the own constraints create no clock at the $corner corner"
  }
  foreach clock [lsort -unique [concat $own_clocks $exported_clocks]] {
    if {$clock ni $exported_clocks} {
      lappend failures "clock $clock is missing from the exported constraints at $corner"
    } elseif {$clock ni $own_clocks} {
      lappend failures "clock $clock of the exported constraints is not in the own at $corner"
    }
  }

  dict for {clock pin} $own_references {
    if {[dict exists $exported_references $clock] && [dict get $exported_references $clock] ne $pin} {
      lappend references "$clock at $corner: own $pin, exported [dict get $exported_references $clock]"
    }
  }

  # every crossing bound on both sides with the same slack, and named by
  # a maximum delay and a hold false path in the export
  foreach name $crossings {
    set bounds {}
    set kinds {}
    set notes {}
    foreach side {own exported} found [list $own_crossings $exported_crossings] {
      if {![dict exists $found $name]} {
        fail "the $side side at $corner holds no line for the crossing into $name"
      }
      lassign [dict get $found $name] slack kind
      dict set bounds $side $slack
      dict set kinds $side $kind
    }
    if {[dict get $kinds own] ne [dict get $kinds exported]} {
      lappend notes "its paths end as [dict get $kinds own] in the own and [dict get $kinds exported] in the export"
    } elseif {"bound" ni [split [dict get $kinds own] ,]} {
      lappend notes "no bound on its paths"
    }
    if {[dict get $bounds own] eq "-" || [dict get $bounds exported] eq "-"} {
      lappend notes "no path into its first stage on one side"
    } elseif {abs([dict get $bounds own] - [dict get $bounds exported]) > $tolerance} {
      lappend notes [format "slack differs by %+.3f ps" [expr {[dict get $bounds exported] - [dict get $bounds own]}]]
    }
    set named [expr {[dict exists $exported_names $name] ? [dict get $exported_names $name] : {}}]
    set max_delay [lsearch -inline -all -index 0 [lmap {kind bound} $named {list $kind $bound}] max_delay]
    if {[llength $max_delay] == 0} {
      lappend notes "the export names no set_max_delay into its first stage"
    }
    if {"hold" ni [lmap {kind bound} $named {set kind}]} {
      lappend notes "the export names no hold false path into its first stage"
    }
    foreach note $notes {
      lappend failures "$name at $corner: $note"
    }
    lappend named_lines [format "%-6s %-6s crossing into %-20s %11s %11s  max delay %s%s" $mode $corner $name \
      [shown [dict get $bounds own]] [shown [dict get $bounds exported]] \
      [expr {[llength $max_delay] ? [join [lmap entry $max_delay {lindex $entry 1}] /] : "-"}] \
      [expr {[llength $notes] ? ", [join $notes {, }]" : ""}]]
  }

  foreach group [lsort -unique [concat [dict keys $own_groups] [dict keys $exported_groups]]] {
    set own {- - 0 0}
    set exported {- - 0 0}
    set notes {}
    if {[dict exists $own_groups $group]} {
      set own [dict get $own_groups $group]
    } else {
      lappend notes "no group in own"
    }
    if {[dict exists $exported_groups $group]} {
      set exported [dict get $exported_groups $group]
    } else {
      lappend notes "no group in exported"
    }
    foreach check {setup hold} own_slack [lrange $own 0 1] exported_slack [lrange $exported 0 1] \
        own_count [lrange $own 2 3] exported_count [lrange $exported 2 3] {
      if {$own_count != $exported_count} {
        lappend notes "$check endpoints $own_count own, $exported_count exported"
      }
      if {$own_slack eq "-" && $exported_slack eq "-"} {
        continue
      }
      if {$own_slack eq "-" || $exported_slack eq "-"} {
        lappend notes "$check paths on one side only"
      } elseif {abs($own_slack - $exported_slack) > $tolerance} {
        lappend notes [format "%s differs by %+.3f ps" $check [expr {$exported_slack - $own_slack}]]
      }
    }
    foreach note $notes {
      lappend failures "$group at $corner: $note"
    }
    lappend lines [format $layout $mode $corner $group \
      [shown [lindex $own 0]] [shown [lindex $exported 0]] [shown [lindex $own 1]] [shown [lindex $exported 1]] \
      [join [lrange $own 2 3] /] [join [lrange $exported 2 3] /] [join $notes ", "]]
  }
}

lappend lines "" [format "%-6s %-6s %-34s %11s %11s" mode corner "bounded crossing" "own slack" "exp slack"] {*}$named_lines
set table [join $lines "\n"]
puts $table
foreach reference $references {
  puts "reference pin of $reference"
}

# A failed table is kept under another name, so that make does not take it
# for a result.
file delete $folder/sdc_readback.txt $folder/sdc_readback_failed.txt
if {[llength $failures] > 0} {
  set output [open $folder/sdc_readback_failed.txt w]
} else {
  set output [open $folder/sdc_readback.txt w]
}
puts $output $table
close $output

foreach failure $failures {
  puts "sdc-readback: $failure"
}
if {[llength $failures] > 0} {
  fail "the exported $mode constraints time differently from the own ([llength $failures] above, tolerance $tolerance ps)"
}
puts "sdc-readback: PASS, the exported $mode constraints give the own worst setup and hold slack and endpoints in every group, and name every bounded crossing ([join $crossings {, }]), at both corners"
