set_thread_count $::env(THREADS)

# kit and netlist
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# The floorplan reads no Liberty, so the warning for each master without one
# is silenced.
suppress_message ORD 2011
read_verilog $::env(SYNTH_NETLIST)
link_design isernia

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_microns {units} {
  global dbu
  return [expr {double($units) / $dbu}]
}

# core of fixed size, with the utilization of the netlist held to a ceiling
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%" $core_width $core_height [expr {100.0 * $core_utilization}]]
if {$core_utilization > $::env(CORE_UTILIZATION_MAX)} {
  error "floorplan: utilization [format %.3f $core_utilization] is above $::env(CORE_UTILIZATION_MAX)"
}
if {$core_utilization < $::env(CORE_UTILIZATION_MIN)} {
  error "floorplan: utilization [format %.3f $core_utilization] is below $::env(CORE_UTILIZATION_MIN)"
}

# die and rows
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_TRACKS)

# macros by master and bank index
proc macros_of {master_name {pattern ""}} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {$pattern eq ""} {
      lappend found $inst
    } elseif {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return $found
}

set value_ram [macros_of fakeram7_256x256]
set code_ram [macros_of fakeram_256x64]
if {[llength $value_ram] != 1 || [llength $code_ram] != 1} {
  error "floorplan: expected one value macro and one code macro"
}
foreach {name master pattern} {
  xlat fakeram7_256x32 {u_xlat_ram\D*(\d+)}
  bitmap fakeram7_128x64 {u_bitmap_ram\D*(\d+)}
} {
  set banks($name) [lmap pair [lsort -integer -index 0 [macros_of $master $pattern]] {lindex $pair 1}]
  if {[llength $banks($name)] != 4} {
    error "floorplan: expected four $name banks, found [llength $banks($name)]"
  }
}

proc width_of {inst} {
  return [to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [to_microns [[$inst getMaster] getHeight]]
}

# Macro corners stay on the site grid in x. In y every macro edge lies a
# multiple of 0.048 um from a core edge, which keeps the M4 pins on track.
set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
proc place_at {inst x y orient {snap 1}} {
  global margin site_width
  if {$snap} {
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  }
  set x [expr {$margin + $x}]
  set y [expr {$margin + $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set north $core_height
set channel $::env(BANK_CHANNEL)

# value macro in the north-west corner, pins east
set value_ram [lindex $value_ram 0]
place_at $value_ram 0 [expr {$north - [height_of $value_ram]}] MY

# translation banks on the north edge: X0 and X2 face east, X1 and X3 west
set xlat_width [width_of [lindex $banks(xlat) 0]]
set xlat_height [height_of [lindex $banks(xlat) 0]]
set xlat_group [expr {4 * $xlat_width + 2 * $channel}]
set xlat_left [expr {$core_width - $::env(EAST_STRIP) - $xlat_group}]
set xlat_y [expr {$north - $xlat_height}]
# X1 and X2 abut exactly, since a gap of a fraction of a site between their
# blockages breaks the spacing rules and leaves grid shapes stranded in it
set x $xlat_left
set snap 1
foreach inst $banks(xlat) orient {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  place_at $inst $x $xlat_y $orient $snap
  set x [expr {[to_microns [[$inst getBBox] xMax]] - $margin + $gap}]
  set snap [expr {$gap > 0}]
}

# code macro back to back with X0, pins west towards the value macro
set code_ram [lindex $code_ram 0]
set xlat_start [expr {[to_microns [[[lindex $banks(xlat) 0] getBBox] xMin]] - $margin}]
set code_x [expr {$xlat_start - [width_of $code_ram]}]
place_at $code_ram $code_x [expr {$north - [height_of $code_ram]}] R0 0
if {$code_x - [width_of $value_ram] < 14.0} {
  error "floorplan: no room for the table logic between the value and code macros"
}

# bitmap banks on the south edge under the translation banks: B0 over B1
# facing east, B2 over B3 facing west
set bitmap_width [width_of [lindex $banks(bitmap) 0]]
set bitmap_height [height_of [lindex $banks(bitmap) 0]]
set bitmap_group [expr {2 * $bitmap_width + $channel}]
set bitmap_left [expr {$xlat_left + ($xlat_group - $bitmap_group) / 2.0}]
set bitmap_right [expr {$bitmap_left + $bitmap_width + $channel}]
# the upper bank of each stack stands one halo above the lower one, because
# its lowest read-data pin lies 0.024 um from its bottom edge and its wire
# would otherwise break spacing to the lower bank's blockage
set upper_y [expr {$bitmap_height + $::env(MACRO_HALO)}]
foreach inst $banks(bitmap) x [list $bitmap_left $bitmap_left $bitmap_right $bitmap_right] \
    y [list $upper_y 0 $upper_y 0] orient {MY MY R0 R0} {
  place_at $inst $x $y $orient
}

# macro legality
set macros [concat [list $value_ram $code_ram] $banks(xlat) $banks(bitmap)]
set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($center_y - $m4_origin) % $m4_pitch != 0} {
      error "floorplan: pin [$iterm getName] of [$inst getName] is off the M4 tracks"
    }
  }
  puts [format "floorplan: %-28s %-18s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [to_microns [$box xMin]] [to_microns [$box yMin]]]
}

# rows, keep-outs and taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Channels between facing pin edges take only buffers, so that global
# placement leaves them to the bank wiring and the hold buffers.
set xlat $banks(xlat)
set bitmap $banks(bitmap)
foreach {left right} [list [lrange $xlat 0 0] [lrange $xlat 1 1] [lrange $xlat 2 2] [lrange $xlat 3 3] \
    [lrange $bitmap 0 1] [lrange $bitmap 2 3]] {
  set x_min [lindex [lsort -integer [lmap inst $left {[$inst getBBox] xMax}]] end]
  set x_max [lindex [lsort -integer [lmap inst $right {[$inst getBBox] xMin}]] 0]
  set y_min [lindex [lsort -integer [lmap inst [concat $left $right] {[$inst getBBox] yMin}]] 0]
  set y_max [lindex [lsort -integer [lmap inst [concat $left $right] {[$inst getBBox] yMax}]] end]
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setSoft
  puts [format "floorplan: channel %.2f um wide at x %.2f" [to_microns [expr {$x_max - $x_min}]] [to_microns $x_min]]
}

# A strip along the value macro's pin edge takes only buffers where the level
# asks for one, because its 512 data pins escape there and the table logic
# would otherwise crowd their first tracks.
set value_strip [expr {round($::env(VALUE_PIN_STRIP) * $dbu)}]
if {$value_strip > 0} {
  set box [$value_ram getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $value_strip}] [$box yMax]]
  $blockage setSoft
  puts [format "floorplan: strip %.2f um wide along the value macro's pins" $::env(VALUE_PIN_STRIP)]
}

# pins
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(FLOORPLAN_DB)
