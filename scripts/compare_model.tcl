set port_groups {
  build  {s_build_*}
  probe  {s_probe_*}
  result {m_result_*}
  ring   {ring_in_* ring_out_*}
  reset  {rst_n ring_rst_n}
  scan   {scan_* test_mode}
}

proc fail {message} {
  puts stderr "model-compare: FAIL, $message"
  exit 1
}

proc field {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return ""
}

proc numbers {text} {
  set found {}
  foreach word [split [string map {\" " " , " "} $text]] {
    if {$word eq ""} {
      continue
    }
    if {![string is double -strict $word]} {
      fail "'$word' in a table is not a number"
    }
    lappend found $word
  }
  return $found
}

# liberty reader
# It keeps the table templates and, for each pin, the attributes and the
# timing groups with their tables.
proc read_model {path} {
  if {![file readable $path]} {
    fail "no model at $path"
  }
  set input [open $path]
  set text [read $input]
  close $input
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text

  set statement {([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*([\{;])|([A-Za-z_][\w.]*)\s*:\s*([^;{}]*?)\s*;|(\})}
  regsub -all $statement $text "" rest
  set rest [string trim $rest]
  if {$rest ne ""} {
    fail "[file tail $path] holds text that is no Liberty statement: [string range $rest 0 60]"
  }

  set library [dict create name "" templates {} pins {}]
  set frames {}
  foreach {all name arguments ending attribute value closing} [regexp -all -inline $statement $text] {
    if {$ending eq "\{"} {
      lappend frames [dict create type $name name [string trim $arguments "\" "] attributes {}]
      continue
    }
    if {[llength $frames] == 0} {
      fail "[file tail $path] has a statement outside the library group"
    }
    set frame [lindex $frames end]
    if {$ending eq ";"} {
      dict set frame attributes $name $arguments
      lset frames end $frame
      continue
    }
    if {$attribute ne ""} {
      dict set frame attributes $attribute [string trim $value "\" "]
      lset frames end $frame
      continue
    }

    set frames [lrange $frames 0 end-1]
    set type [dict get $frame type]
    set attributes [dict get $frame attributes]
    if {$type eq "library"} {
      dict set library name [dict get $frame name]
    } elseif {$type eq "lu_table_template"} {
      dict set library templates [dict get $frame name] $attributes
    } elseif {$type eq "pin"} {
      dict set library pins [dict get $frame name] $attributes
    } elseif {[llength $frames] > 0} {
      set parent [lindex $frames end]
      set parent_attributes [dict get $parent attributes]
      if {$type eq "timing"} {
        dict lappend parent_attributes timings $attributes
      } elseif {[dict get $parent type] eq "timing"} {
        dict lappend parent_attributes tables [list $type [dict get $frame name] $attributes]
      }
      dict set parent attributes $parent_attributes
      lset frames end $parent
    }
  }
  if {[llength $frames] > 0} {
    fail "[file tail $path] ends inside a group"
  }
  return $library
}

# position on a table axis, extrapolated past either end as a timer does
proc axis_position {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return {0 0 0.0}
  }
  set low 0
  while {$low < $last - 1 && $value > [lindex $axis $low+1]} {
    incr low
  }
  set start [lindex $axis $low]
  set span [expr {[lindex $axis $low+1] - $start}]
  return [list $low [expr {$low + 1}] [expr {($value - $start) / $span}]]
}

# table value at a point given as {variable value ...}
proc table_value {library table point} {
  lassign $table kind template attributes
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} [field $attributes values]] {
    lappend rows [numbers $row]
  }
  if {[llength $rows] == 0} {
    fail "a $kind table has no values"
  }
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  if {![dict exists $library templates $template]} {
    fail "table template $template is not defined"
  }
  set shape [dict get $library templates $template]
  set axes {}
  foreach number {1 2} {
    set variable [field $shape variable_$number]
    if {$variable eq ""} {
      continue
    }
    if {![dict exists $point $variable]} {
      fail "a $kind table depends on $variable, which the comparison does not set"
    }
    set index [field $attributes index_$number]
    if {$index eq ""} {
      set index [field $shape index_$number]
    }
    lappend axes [axis_position [numbers $index] [dict get $point $variable]]
  }
  if {[llength $axes] == 0} {
    fail "template $template has no variable"
  }
  if {[llength $axes] == 1} {
    lassign [lindex $axes 0] low high fraction
    set values [lindex $rows 0]
    if {[llength $values] <= $high} {
      fail "a $kind table on template $template has too few values"
    }
    return [expr {(1 - $fraction) * [lindex $values $low] + $fraction * [lindex $values $high]}]
  }
  lassign [lindex $axes 0] low_1 high_1 fraction_1
  lassign [lindex $axes 1] low_2 high_2 fraction_2
  foreach row [list $low_1 $high_1] {
    if {[llength $rows] <= $row || [llength [lindex $rows $row]] <= $high_2} {
      fail "a $kind table on template $template has too few values"
    }
  }
  set near [expr {(1 - $fraction_2) * [lindex $rows $low_1 $low_2] + $fraction_2 * [lindex $rows $low_1 $high_2]}]
  set far [expr {(1 - $fraction_2) * [lindex $rows $high_1 $low_2] + $fraction_2 * [lindex $rows $high_1 $high_2]}]
  return [expr {(1 - $fraction_1) * $near + $fraction_1 * $far}]
}

proc timings {library pin} {
  return [field [dict get $library pins $pin] timings]
}

# worst value of the timing groups of one pin, of the given types and clock pin
proc model_figure {library pin types clock point_rise point_fall worst} {
  set figure ""
  foreach timing [timings $library $pin] {
    if {[field $timing timing_type] ni $types || [field $timing related_pin] ne $clock} {
      continue
    }
    foreach table [field $timing tables] {
      set kind [lindex $table 0]
      if {$kind in {rise_constraint cell_rise}} {
        set value [table_value $library $table $point_rise]
      } elseif {$kind in {fall_constraint cell_fall}} {
        set value [table_value $library $table $point_fall]
      } else {
        continue
      }
      set figure [expr {$figure eq "" ? $value : [tcl::mathfunc::$worst $figure $value]}]
    }
  }
  return $figure
}

# worst value of the combinational arcs of one pin from one input, read at
# the input's slew of the edge that causes each output edge
proc combinational_figure {library pin source slews capacitance worst} {
  set figure ""
  foreach timing [timings $library $pin] {
    if {![string match combinational* [field $timing timing_type]] || [field $timing related_pin] ne $source} {
      continue
    }
    set sense [field $timing timing_sense]
    foreach table [field $timing tables] {
      set kind [lindex $table 0]
      if {$kind ni {cell_rise cell_fall}} {
        continue
      }
      set output_edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
      set other_edge [expr {$kind eq "cell_rise" ? "fall" : "rise"}]
      set input_edges [dict get [dict create positive_unate [list $output_edge] negative_unate [list $other_edge]] \
        $sense]
      if {$sense ni {positive_unate negative_unate}} {
        set input_edges {rise fall}
      }
      foreach input_edge $input_edges {
        set point [dict create input_net_transition [dict get $slews $input_edge] total_output_net_capacitance $capacitance]
        set value [table_value $library $table $point]
        set figure [expr {$figure eq "" ? $value : [tcl::mathfunc::$worst $figure $value]}]
      }
    }
  }
  return $figure
}

# bus bits in ranges, as in s_build_tdata[80..127]
proc port_ranges {ports} {
  set ranges {}
  set base ""
  foreach port [lsort -unique -dictionary $ports] {
    if {[regexp {^(.*)\[(\d+)\]$} $port all name bit] && $name eq $base && $bit == $last + 1} {
      set last $bit
      lset ranges end "$base\[$first..$last\]"
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port all base first]} {
      set last $first
    } else {
      set base ""
    }
    lappend ranges $port
  }
  return $ranges
}

proc time_ui {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc port_slew {port rise_fall side} {
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
  return [time_ui [$vertex slew $rise_fall $side]]
}

proc on_macro {pins} {
  foreach pin $pins {
    if {![$pin is_top_level_port] && [get_property [$pin instance] is_macro]} {
      return 1
    }
  }
  return 0
}

proc clock_of {port_clocks clock_pin port} {
  if {![dict exists $port_clocks $clock_pin]} {
    fail "the model times $port against $clock_pin, which is no clock of the constraints"
  }
  return [dict get $port_clocks $clock_pin]
}

# Optimism allowed of the model against the flat block, in ps. With each
# pin's wire timed behind the driver (flow/model_ports.py), what is left comes
# from the model's own timer against the sign-off timer and from reading the
# tables between their index points (scripts/model_residue.py). That part
# reached 0.8 ps, at the speed grade's m_result_tdata[216] at SS, where 0.45
# ps of pessimism from the clock pin's wire covered most of it. Beyond 1.0 ps
# the comparison fails; every optimism above zero is printed.
set tolerance 1.0

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set model_file $::env(MODEL_LIB)
set library [read_model $model_file]
if {[dict get $library name] ne $::env(MODEL_NAME)} {
  fail "$model_file holds library '[dict get $library name]', not $::env(MODEL_NAME), the $mode model of the $corner corner"
}

# flat block
set libraries [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach library_file $libraries {
  read_liberty $library_file
}
read_verilog $::env(FINAL_NETLIST)
link_design isernia
read_spef $::env(VIEW_SPEF)

# The model's delay arcs carry no derate, and a timer that reads the model
# applies the cell derate of the constraints to them. The derates are taken
# from the constraints as they are set, so that the model side gets the same.
set cell_derate [dict create early 1.0 late 1.0]
proc keep_derate {command operation} {
  global cell_derate
  set words [lrange $command 1 end]
  set flags [lsearch -all -inline -glob $words -*]
  set values [lsearch -all -inline -not -glob $words -*]
  if {[llength $values] != 1 || ("-cell_delay" ni $flags && ("-net_delay" in $flags || "-cell_check" in $flags))} {
    return
  }
  foreach side {early late} {
    if {"-$side" in $flags || ("-early" ni $flags && "-late" ni $flags)} {
      dict set cell_derate $side [lindex $values 0]
    }
  }
}
trace add execution set_timing_derate enter keep_derate
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
trace remove execution set_timing_derate enter keep_derate
set_propagated_clock [all_clocks]
suppress_msg 1010
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Every time at a port is taken after the BUFx2 driver of the constraints, on
# the pins behind the port, because the model's arcs start at its pins. The
# rising clock edge at the clock pin is its arrival at the loads of the port.
set clock_pins {}
set port_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  foreach side {min max} {
    set times {}
    set connected [[sta::get_port_pin_error port [get_ports $source]] connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {[$load is_top_level_port] || ![$load is_load]} {
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] rise $side]
      if {$path ne "NULL" && $path ne ""} {
        lappend times [time_ui [$path arrival]]
      }
    }
    $connected finish
    if {[llength $times] == 0} {
      fail "no arrival of $name on the pins behind its port"
    }
    dict set clock_pins $name $side [tcl::mathfunc::$side {*}$times]
  }
  dict set clock_pins $name source $source
  dict set port_clocks $source $name
}

set figures {}
set notes {}
set failures {}
set tag_pattern {^\S+ \S+ [v^](min|max) (\S+) ([v^]) (.*)$}

# Figures are kept for each port and clock pin, since an input can be timed
# against both clocks (scan_en in scan shift).
foreach {group patterns} $port_groups {
  set ports {}
  foreach port [get_ports -quiet $patterns] {
    if {![dict exists $port_clocks [get_full_name $port]]} {
      lappend ports [get_full_name $port]
    }
  }
  if {[llength $ports] == 0} {
    fail "the design has no port of the $group group ($patterns)"
  }

  foreach port [lsort -dictionary $ports] {
    if {![dict exists $library pins $port]} {
      fail "$port of the $group group is missing from the model"
    }

    if {[get_property [get_ports $port] direction] eq "input"} {
      # setup and hold requirements of the block, leaving out the clock
      # uncertainty, which the model does not carry either
      set flat_figures {}
      set bounded {}
      foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min_max] {
        set side [$path_end min_max]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {[$path_end is_path_delay]} {
          dict set bounded $check 1
          continue
        }
        # a path straight to a timed output is compared at the output
        if {[$path_end is_output_delay]} {
          continue
        }
        if {![$path_end is_check]} {
          lappend failures "$port reaches [get_full_name [$path_end pin]] with no register between, which the model has no arc for"
          continue
        }
        set points [get_property $path_end points]
        if {[llength $points] < 2} {
          fail "the path from $port has no pin behind the port"
        }
        set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
        set clock [get_name [$path_end target_clk]]
        set capture [expr {$side eq "max" ? "min" : "max"}]
        set latency [expr {[time_ui [$path_end target_clk_delay]] - [dict get $clock_pins $clock $capture]}]
        set margin [time_ui [$path_end margin]]
        set flat [expr {$side eq "max" ? $data_delay - $latency + $margin : $latency - $data_delay + $margin}]
        set estimate [on_macro [lmap point $points {get_property $point pin}]]
        if {![dict exists $flat_figures $check $clock] || $flat > [dict get $flat_figures $check $clock flat]} {
          dict set flat_figures $check $clock [dict create flat $flat estimate $estimate]
        }
      }

      # the model's constraint tables at the slews of the block's ports
      set timed 0
      foreach check {setup hold} side {max min} capture {min max} types {{setup_rising recovery_rising} {hold_rising removal_rising}} {
        set clocks [expr {[dict exists $flat_figures $check] ? [dict keys [dict get $flat_figures $check]] : {}}]
        foreach timing [timings $library $port] {
          if {[field $timing timing_type] in $types} {
            set clock [clock_of $port_clocks [field $timing related_pin] $port]
            if {$clock ni $clocks} {
              lappend clocks $clock
            }
          }
        }
        foreach clock $clocks {
          set clock_pin [dict get $clock_pins $clock source]
          set clock_slew [port_slew $clock_pin rise $capture]
          set point_rise [dict create related_pin_transition $clock_slew constrained_pin_transition [port_slew $port rise $side]]
          set point_fall [dict create related_pin_transition $clock_slew constrained_pin_transition [port_slew $port fall $side]]
          set model [model_figure $library $port $types $clock_pin $point_rise $point_fall max]
          set key [list $port $clock_pin]
          set figure [dict create]
          if {$model ne ""} {
            dict set figure model $model
          }
          if {[dict exists $flat_figures $check $clock]} {
            set figure [dict merge $figure [dict get $flat_figures $check $clock]]
            if {$model eq ""} {
              lappend failures "$port has a $check check against $clock_pin in the block and no $check arc in the model"
            }
          } elseif {[dict exists $bounded $check]} {
            dict set figure flat bound
          } else {
            dict lappend notes "$check arc in the model, not timed in the block" $port
          }
          dict set figures $group $check $key $figure
          set timed 1
        }
        if {[llength $clocks] == 0 && [dict exists $bounded $check]} {
          dict set figures $group $check [list $port -] [dict create flat bound]
          set timed 1
        }
      }
      if {!$timed} {
        dict lappend notes "no arc in the model, not timed in the block" $port
      }
      continue
    }

    # Output times are read from the arrivals at the port, so that an output
    # that the constraints leave untimed still gets its figures. A path from
    # an input with no register between (a reset through the bypass of scan
    # shift) is timed from the pin behind that input, as its combinational
    # arc in the model is.
    set constrained [expr {[llength [find_timing_paths -to [get_ports $port] -path_delay min_max]] > 0}]
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    set arrivals {}
    set through {}
    foreach rise_fall {rise fall} {
      foreach side {min max} {
        set iterator [$vertex path_iterator $rise_fall $side]
        while {[$iterator has_next]} {
          set path [$iterator next]
          if {![regexp $tag_pattern [$path tag] all tag_side clock edge rest]} {
            fail "the timer's path tag '[$path tag]' at $port can't be read"
          }
          set start [$path start_path]
          if {[[$start pin] is_top_level_port]} {
            set source [get_full_name [$start pin]]
            if {[dict exists $port_clocks $source]} {
              fail "$port is reached from the clock pin $source as data, which the comparison does not cover"
            }
            set load [lindex [$path pins] end-1]
            set source_edge [expr {[$start edge] eq "^" ? "rise" : "fall"}]
            set load_path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] $source_edge $side]
            if {$load_path eq "NULL" || $load_path eq ""} {
              fail "no arrival at [get_full_name $load] behind $source"
            }
            set time [expr {[time_ui [$path arrival]] - [time_ui [$load_path arrival]]}]
            if {![dict exists $through $source $side] || ($side eq "max" && $time > [dict get $through $source $side]) \
                || ($side eq "min" && $time < [dict get $through $source $side])} {
              dict set through $source $side $time
            }
            continue
          }
          if {$edge ne "^" || ![dict exists $clock_pins $clock]} {
            fail "$port is launched by the $edge edge of $clock, which the comparison does not cover"
          }
          set time [expr {[time_ui [$path arrival]] - [dict get $clock_pins $clock $side]}]
          if {[dict exists $arrivals $clock $side]} {
            set kept [dict get $arrivals $clock $side time]
            if {($side eq "max" && $time <= $kept) || ($side eq "min" && $time >= $kept)} {
              continue
            }
          }
          dict set arrivals $clock $side [dict create time $time estimate [on_macro [$path pins]]]
        }
        $iterator finish
      }
    }

    # the model's delay tables at the clock slew and the load of the block
    set port_object [get_ports $port]
    set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port_object max] + [sta::port_ext_wire_cap $port_object max]}]]
    set capacitance [field [dict get $library pins $port] capacitance]
    if {![string is double -strict $capacitance]} {
      fail "$port has no capacitance in the model"
    }
    set capacitance [expr {$capacitance + $load}]
    set clocks [dict keys $arrivals]
    set sources [dict keys $through]
    foreach timing [timings $library $port] {
      if {[string match combinational* [field $timing timing_type]]} {
        if {[field $timing related_pin] ni $sources} {
          lappend sources [field $timing related_pin]
        }
        continue
      }
      set clock [clock_of $port_clocks [field $timing related_pin] $port]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
    foreach clock $clocks {
      set clock_pin [dict get $clock_pins $clock source]
      set key [list $port $clock_pin]
      foreach side {max min} check {{out max} {out min}} derate {late early} {
        set point [dict create input_net_transition [port_slew $clock_pin rise $side] total_output_net_capacitance $capacitance]
        set model [model_figure $library $port {rising_edge} $clock_pin $point $point $side]
        if {$model ne ""} {
          dict set figures $group $check $key model [expr {$model * [dict get $cell_derate $derate]}]
        }
        if {![dict exists $arrivals $clock $side]} {
          continue
        }
        dict set figures $group $check $key flat [dict get $arrivals $clock $side time]
        dict set figures $group $check $key estimate [dict get $arrivals $clock $side estimate]
        if {!$constrained} {
          dict set figures $group $check $key untimed 1
        }
        if {$model eq ""} {
          lappend failures "$port has a $check path from $clock_pin in the block and no rising_edge arc in the model"
        }
      }
    }
    foreach source $sources {
      if {[llength [get_ports -quiet $source]] != 1 || [get_property [get_ports $source] direction] ne "input"} {
        fail "the model has a combinational arc from $source to $port, which is no input of the block"
      }
      set key [list $port $source]
      foreach side {max min} check {{comb max} {comb min}} derate {late early} {
        set slews [dict create rise [port_slew $source rise $side] fall [port_slew $source fall $side]]
        set model [combinational_figure $library $port $source $slews $capacitance $side]
        if {$model ne ""} {
          dict set figures $group $check $key model [expr {$model * [dict get $cell_derate $derate]}]
        }
        if {![dict exists $through $source $side]} {
          if {$model ne ""} {
            dict lappend notes "$check arc in the model, not timed in the block" "$source to $port"
          }
          continue
        }
        dict set figures $group $check $key flat [dict get $through $source $side]
        if {!$constrained} {
          dict set figures $group $check $key untimed 1
        }
        if {$model eq ""} {
          lappend failures "$port has a path from $source in the block and no combinational arc in the model"
        }
      }
    }
    if {!$constrained && [llength $clocks] + [llength $sources] > 0} {
      dict lappend notes "not timed by the constraints, flat figures are the arrivals" $port
    }
  }
}

# A port timed against more than one clock is shown as port:clock.
proc shown_port {entries key} {
  lassign $key port clock_pin
  set clocks 0
  foreach other [dict keys $entries] {
    if {[lindex $other 0] eq $port} {
      incr clocks
    }
  }
  return [expr {$clocks > 1 ? "$port:$clock_pin" : $port}]
}

# per-port figures in the log, the worst of each group in the table
puts "model-compare: $mode mode, $corner corner, cell derate [dict get $cell_derate late] late and [dict get $cell_derate early] early"
set lines {}
lappend lines "$mode mode, $corner corner: model [file tail $model_file] against the flat block, in ps"
lappend lines [format "%-7s %-8s %5s %9s %9s %11s  %-22s %10s  %-22s %s" group check ports model flat pessimistic "at port" optimistic "at port" note]
set worst_optimism ""
foreach {group patterns} $port_groups {
  if {![dict exists $figures $group]} {
    fail "no port of the $group group has a figure in the model or in the block"
  }
  dict for {check entries} [dict get $figures $group] {
    set worst [expr {$check in {{out min} {comb min}} ? "min" : "max"}]
    set model ""
    set flat ""
    set pessimism ""
    set pessimism_port "-"
    set optimism ""
    set optimism_port "-"
    set note {}
    set ports {}
    dict for {key figure} $entries {
      set port [lindex $key 0]
      set clock_pin [lindex $key 1]
      if {$port ni $ports} {
        lappend ports $port
      }
      set model_value [field $figure model]
      set flat_value [field $figure flat]
      if {$flat_value eq "bound"} {
        lappend note "max-delay bound in the block"
        set flat_value ""
      }
      if {[field $figure untimed] ne ""} {
        lappend note "not timed in the block"
      }
      if {[field $figure estimate] eq "1"} {
        lappend note "estimate, through SRAM"
      }
      puts [format "port %-22s %-8s %-9s model %9s flat %9s" $port $check $clock_pin \
        [expr {$model_value eq "" ? "-" : [format %.2f $model_value]}] \
        [expr {$flat_value eq "" ? "-" : [format %.2f $flat_value]}]]
      if {$model_value ne ""} {
        set model [expr {$model eq "" ? $model_value : [tcl::mathfunc::$worst $model $model_value]}]
      }
      if {$flat_value ne ""} {
        set flat [expr {$flat eq "" ? $flat_value : [tcl::mathfunc::$worst $flat $flat_value]}]
      }
      if {$model_value ne "" && $flat_value ne ""} {
        # A model is optimistic where it asks less setup or hold of an
        # input, or gives an output later at its latest or earlier at its
        # earliest than the flat block does.
        set difference [expr {$model_value - $flat_value}]
        set optimistic [expr {$worst eq "min" ? $difference : -$difference}]
        if {$optimism eq "" || $optimistic > $optimism} {
          set optimism $optimistic
          set optimism_port [shown_port $entries $key]
        }
        if {$pessimism eq "" || -$optimistic > $pessimism} {
          set pessimism [expr {-$optimistic}]
          set pessimism_port [shown_port $entries $key]
        }
      }
    }
    if {$optimism ne "" && $optimism > $tolerance} {
      lappend failures [format "the model is %.1f ps optimistic in %s %s at %s, beyond the tolerance of %.1f ps" \
        $optimism $group $check $optimism_port $tolerance]
    }
    if {$optimism ne "" && ($worst_optimism eq "" || $optimism > [lindex $worst_optimism 0])} {
      set worst_optimism [list $optimism "$group $check at $optimism_port"]
    }
    lappend lines [format "%-7s %-8s %5d %9s %9s %11s  %-22s %10s  %-22s %s" $group $check [llength $ports] \
      [expr {$model eq "" ? "-" : [format %.1f $model]}] \
      [expr {$flat eq "" ? "-" : [format %.1f $flat]}] \
      [expr {$pessimism eq "" ? "-" : [format %+.1f $pessimism]}] \
      $pessimism_port [expr {$optimism eq "" ? "-" : [format %+.1f $optimism]}] $optimism_port \
      [join [lsort -unique $note] ", "]]
  }
}

dict for {note ports} $notes {
  lappend lines "note: $note: [join [port_ranges $ports]]"
}

puts [join $lines "\n"]
set failures [lsort -unique $failures]
foreach failure $failures {
  puts stderr "model-compare: $failure"
}
if {[llength $failures] > 0} {
  fail "the arcs of the model and the block differ ([llength $failures] above)"
}
if {$worst_optimism eq ""} {
  fail "no arc of the model was compared with the block"
}

set output [open $::env(COMPARE_TABLE) w]
puts $output [join $lines "\n"]
close $output
puts [format "model-compare: PASS, the %s model at %s is at most %+.2f ps optimistic (%s), tolerance %.1f ps" \
  $mode $corner [lindex $worst_optimism 0] [lindex $worst_optimism 1] $tolerance]
