set pin_block [ord::get_db_block]
set pin_die [$pin_block getDieArea]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set die_x [expr {double([$pin_die xMax]) / $pin_dbu}]
set die_y [expr {double([$pin_die yMax]) / $pin_dbu}]

proc ports_like {patterns} {
  global pin_block
  set names {}
  foreach bterm [$pin_block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The speed grade takes every signal pin where isernia has it, from isernia's
# placed block, because the two grades share one set of pin positions.
if {$::env(PIN_DEF) ne ""} {
  set pin_channel [open $::env(PIN_DEF)]
  set pin_text [read $pin_channel]
  close $pin_channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $pin_text -> pin_def_units]} {
    error "pins: no units in $::env(PIN_DEF)"
  }
  set pin_scale [expr {$pin_dbu / $pin_def_units}]
  set pin_tech [[ord::get_db] getTech]
  set pin_copied 0
  set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  foreach {match name layer_name x_low y_low x_high y_high status x y} [regexp -all -inline -- $pin_pattern $pin_text] {
    set bterm [$pin_block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $::env(PIN_DEF) is no port of this block"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      set bpin [odb::dbBPin_create $bterm]
    } else {
      set bpin [lindex $bpins 0]
      foreach box [$bpin getBoxes] {
        odb::dbBox_destroy $box
      }
    }
    odb::dbBox_create $bpin [$pin_tech findLayer $layer_name] \
      [expr {($x + $x_low) * $pin_scale}] [expr {($y + $y_low) * $pin_scale}] \
      [expr {($x + $x_high) * $pin_scale}] [expr {($y + $y_high) * $pin_scale}]
    # the database names DEF's FIXED as FIRM
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr pin_copied
  }
  set pin_signals 0
  foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr pin_signals
    }
  }
  if {$pin_copied != $pin_signals} {
    error "pins: $pin_copied pins copied from $::env(PIN_DEF), for $pin_signals signal ports"
  }
  puts "pins: $pin_copied pins placed as in $::env(PIN_DEF)"
  return
}

# clock and core reset at the south centre
place_pin -pin_name clk -layer $::env(SOUTH_PIN_LAYER) -location [list [expr {$die_x / 2 - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(SOUTH_PIN_LAYER) -location [list [expr {$die_x / 2 + 1.0}] 0] -force_to_die_boundary

# streams on the southern half of the west edge, results on the east edge,
# ring and scan on the western half of the south edge
set stream_top [expr {$::env(STREAM_PIN_TOP) eq "" ? $die_y / 2 : $::env(STREAM_PIN_TOP)}]
set_io_pin_constraint -pin_names [ports_like {s_build_* s_probe_*}] -region left:2-$stream_top
set_io_pin_constraint -pin_names [ports_like {m_result_*}] -region right:2-[expr {$die_y - 2}]
set_io_pin_constraint -pin_names [ports_like {ring_* scan_* test_mode}] -region bottom:2-[expr {$die_x / 2 - 4}]
place_pins -hor_layers $::env(SIDE_PIN_LAYER) -ver_layers $::env(SOUTH_PIN_LAYER) -corner_avoidance 2
