set_thread_count $::env(THREADS)
set views $::env(VIEWS)

switch $::env(VIEW) {
  abstract {
    read_db $::env(FINAL_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

    # The abstract keeps the merged obstructions of the tool on M1 to M6, and
    # the exact M7 shapes, which show each reserved track as a blockage of its
    # own beside the block's straps and wires.
    write_abstract_lef $views/abstract_merged.lef
    write_abstract_lef -bloat_factor 0 $views/abstract_exact.lef

    set input [open $views/abstract_exact.lef]
    set m7_rects {}
    set in_obs 0
    set layer ""
    foreach line [split [read $input] "\n"] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
      } elseif {$in_obs && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} {
        lappend m7_rects $line
      }
    }
    close $input

    set input [open $views/abstract_merged.lef]
    set output [open $views/$::env(LEVEL).lef w]
    set in_obs 0
    set layer ""
    set replaced 0
    foreach line [split [string trimright [read $input]] "\n"] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        if {$layer eq "M7"} {
          puts $output $line
          puts $output [join $m7_rects "\n"]
          set replaced 1
          continue
        }
      } elseif {$in_obs && $layer eq "M7"} {
        continue
      }
      puts $output $line
    }
    close $input
    close $output
    file delete $views/abstract_exact.lef
    if {!$replaced || [llength $m7_rects] == 0} {
      error "views: the abstract has no M7 obstruction to replace"
    }

    # every reserved track blocked from edge to edge, and free M7 tracks left
    set columns {}
    foreach line $m7_rects {
      lassign [regexp -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line] all x_min y_min x_max y_max
      if {$y_max - $y_min >= $die_height - 0.001} {
        lappend columns [list $x_min $x_max]
      }
    }
    # A track counts where a wire of least width on it lies inside the die.
    set step [expr {$::env(RESERVED_PITCH) / 3}]
    set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
    set half_width [expr {double([[[$block getTech] findLayer M7] getWidth]) / $dbu / 2}]
    set missing 0
    set reserved 0
    set free 0
    for {set track 0} {$::env(RESERVED_OFFSET) + $track * $step + $half_width <= $die_width + 1e-6} {incr track} {
      set x [expr {$::env(RESERVED_OFFSET) + $track * $step}]
      set covered 0
      foreach column $columns {
        lassign $column x_min x_max
        if {$x_min <= $x - 0.015 && $x_max >= $x + 0.015} {
          set covered 1
          break
        }
      }
      if {$track % 3 == 0} {
        incr reserved
        if {!$covered} {
          incr missing
        }
      } elseif {!$covered} {
        incr free
      }
    }
    if {$missing > 0} {
      error "views: $missing of $reserved reserved M7 tracks are not blocked in the abstract"
    }
    if {$free == 0} {
      error "views: the abstract blocks every M7 track"
    }
    puts "views: abstract with all $reserved reserved M7 tracks blocked and $free other tracks open"
  }

  parasitics {
    read_db $::env(FINAL_DB)
    source $::env(KIT_RC)
    # The stack's technology LEF gives the cut layers no resistance, so the
    # extractor would take every via as a short. Each cut gets the resistance
    # that the stack's RC file gives it (kilo-ohm there, ohm in the database)
    # before extraction (runs/15_views_cut_resistance.rst).
    set tech [ord::get_db_tech]
    set rc_file [open $::env(KIT_RC)]
    set cuts 0
    foreach line [split [read $rc_file] "\n"] {
      if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        set layer [$tech findLayer $cut]
        if {$layer eq "NULL" || $layer eq ""} {
          error "views: cut layer $cut of $::env(KIT_RC) is not in the technology"
        }
        $layer setResistance [expr {$kohm * 1000.0}]
        puts [format "views: cut %s at %.1f ohm" $cut [expr {$kohm * 1000.0}]]
        incr cuts
      }
    }
    close $rc_file
    if {$cuts == 0} {
      error "views: no cut resistance in $::env(KIT_RC)"
    }
    extract_parasitics -ext_model_file $::env(KIT_RCX)
    write_spef $views/$::env(LEVEL)_$::env(VIEW_CORNER).spef
    puts "views: parasitics of the $::env(VIEW_CORNER) corner"
  }

  timing {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set stem [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set libs [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] $corner]
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $::env(FINAL_DB)

    # The model is timed from constraints without set_driving_cell, which
    # names a slow-corner cell and would count its delay into every arc.
    set model_sdc $views/model_$stem
    file mkdir $model_sdc
    set dropped 0
    foreach source [glob [file dirname $::env(VIEW_SDC)]/*.sdc] {
      set input [open $source]
      set lines [split [read $input] "\n"]
      close $input
      set output [open $model_sdc/[file tail $source] w]
      puts $output "# written by flow/views.tcl from $source, without set_driving_cell"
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
      error "views: the constraints hold no set_driving_cell line to leave out"
    }

    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $model_sdc/[file tail $::env(VIEW_SDC)]
    set_propagated_clock [all_clocks]
    # Outputs of gates with an input held constant take the slews that the
    # sign-off timer gives them (flow/constant_slews.tcl), since this timer
    # leaves the constant inputs' arcs out of a gate's output slew.
    set slews $views/constant_slews_$stem.tcl
    if {![file readable $slews]} {
      error "views: no slews behind constant inputs at $slews"
    }
    source $slews
    # Each pin is driven here from an ideal edge. flow/model_ports.py then
    # gives the arcs that this makes optimistic the difference to flat timing
    # behind the constraints' driver.
    file mkdir $views/raw
    write_timing_model -library_name $::env(LEVEL)_$stem -cell_name isernia $views/raw/$::env(LEVEL)_$stem.lib
    puts "views: timing model of the $mode mode from ideal edges and parasitics of the $corner corner"
  }

  default {
    error "views: unknown view '$::env(VIEW)'"
  }
}
