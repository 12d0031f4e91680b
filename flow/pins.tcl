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

# clock and core reset at the south centre
place_pin -pin_name clk -layer $::env(SOUTH_PIN_LAYER) -location [list [expr {$die_x / 2 - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(SOUTH_PIN_LAYER) -location [list [expr {$die_x / 2 + 1.0}] 0] -force_to_die_boundary

# streams on the southern half of the west edge, results on the east edge,
# ring and scan on the western half of the south edge
set_io_pin_constraint -pin_names [ports_like {s_build_* s_probe_*}] -region left:2-[expr {$die_y / 2}]
set_io_pin_constraint -pin_names [ports_like {m_result_*}] -region right:2-[expr {$die_y - 2}]
set_io_pin_constraint -pin_names [ports_like {ring_* scan_* test_mode}] -region bottom:2-[expr {$die_x / 2 - 4}]
place_pins -hor_layers $::env(SIDE_PIN_LAYER) -ver_layers $::env(SOUTH_PIN_LAYER) -corner_avoidance 2
